library (integration_case) {
  cell (fakeram_256x128) {
  }
}
