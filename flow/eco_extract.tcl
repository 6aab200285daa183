# Parasitic extraction of a copy of the routed database, for flow/eco.tcl

# extract_parasitics drops the detailed router's patches from the database it runs on,
# so the ECO session never extracts its own database: it writes a copy, and this
# session extracts the copy and writes the SPEF that the ECO session reads.
foreach name {ECO_EXTRACT_DB ECO_EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_extract: $name is not set"
    exit 1
  }
}
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
if {![file exists $::env(ECO_EXTRACT_SPEF)] || [file size $::env(ECO_EXTRACT_SPEF)] == 0} {
  puts stderr "eco_extract: no SPEF written"
  exit 1
}
puts "eco_extract: wrote $::env(ECO_EXTRACT_SPEF)"
