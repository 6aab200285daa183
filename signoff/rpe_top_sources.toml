# Bump feed points on M9, written by scripts/check_floorplan.py --sources
[power]
sources.VDD = [["M9", 7.760, 9.327], ["M9", 7.760, 14.660], ["M9", 7.760, 19.993], ["M9", 18.560, 9.327], ["M9", 18.560, 14.660], ["M9", 18.560, 19.993], ["M9", 61.760, 9.327], ["M9", 61.760, 14.660], ["M9", 61.760, 19.993], ["M9", 72.560, 9.327], ["M9", 72.560, 14.660], ["M9", 72.560, 19.993], ["M9", 115.760, 9.327], ["M9", 115.760, 14.660], ["M9", 115.760, 19.993], ["M9", 158.960, 9.327], ["M9", 158.960, 14.660], ["M9", 158.960, 19.993], ["M9", 169.760, 9.327], ["M9", 169.760, 14.660], ["M9", 169.760, 19.993], ["M9", 212.960, 9.327], ["M9", 212.960, 14.660], ["M9", 212.960, 19.993], ["M9", 266.960, 9.327], ["M9", 266.960, 14.660], ["M9", 266.960, 19.993], ["M9", 7.760, 59.327], ["M9", 7.760, 64.660], ["M9", 7.760, 69.993], ["M9", 18.560, 59.327], ["M9", 18.560, 64.660], ["M9", 18.560, 69.993], ["M9", 61.760, 59.327], ["M9", 61.760, 64.660], ["M9", 61.760, 69.993], ["M9", 72.560, 59.327], ["M9", 72.560, 64.660], ["M9", 72.560, 69.993], ["M9", 115.760, 59.327], ["M9", 115.760, 64.660], ["M9", 115.760, 69.993], ["M9", 158.960, 59.327], ["M9", 158.960, 64.660], ["M9", 158.960, 69.993], ["M9", 169.760, 59.327], ["M9", 169.760, 64.660], ["M9", 169.760, 69.993], ["M9", 212.960, 59.327], ["M9", 212.960, 64.660], ["M9", 212.960, 69.993], ["M9", 266.960, 59.327], ["M9", 266.960, 64.660], ["M9", 266.960, 69.993], ["M9", 7.760, 109.327], ["M9", 7.760, 114.660], ["M9", 7.760, 119.993], ["M9", 18.560, 109.327], ["M9", 18.560, 114.660], ["M9", 18.560, 119.993], ["M9", 61.760, 109.327], ["M9", 61.760, 114.660], ["M9", 61.760, 119.993], ["M9", 72.560, 109.327], ["M9", 72.560, 114.660], ["M9", 72.560, 119.993], ["M9", 115.760, 109.327], ["M9", 115.760, 114.660], ["M9", 115.760, 119.993], ["M9", 158.960, 109.327], ["M9", 158.960, 114.660], ["M9", 158.960, 119.993], ["M9", 169.760, 109.327], ["M9", 169.760, 114.660], ["M9", 169.760, 119.993], ["M9", 212.960, 109.327], ["M9", 212.960, 114.660], ["M9", 212.960, 119.993], ["M9", 266.960, 109.327], ["M9", 266.960, 114.660], ["M9", 266.960, 119.993], ["M9", 7.760, 159.327], ["M9", 7.760, 164.660], ["M9", 7.760, 169.993], ["M9", 18.560, 159.327], ["M9", 18.560, 164.660], ["M9", 18.560, 169.993], ["M9", 61.760, 159.327], ["M9", 61.760, 164.660], ["M9", 61.760, 169.993], ["M9", 72.560, 159.327], ["M9", 72.560, 164.660], ["M9", 72.560, 169.993], ["M9", 115.760, 159.327], ["M9", 115.760, 164.660], ["M9", 115.760, 169.993], ["M9", 158.960, 159.327], ["M9", 158.960, 164.660], ["M9", 158.960, 169.993], ["M9", 169.760, 159.327], ["M9", 169.760, 164.660], ["M9", 169.760, 169.993], ["M9", 212.960, 159.327], ["M9", 212.960, 164.660], ["M9", 212.960, 169.993], ["M9", 266.960, 159.327], ["M9", 266.960, 164.660], ["M9", 266.960, 169.993]]
sources.VSS = [["M9", 38.160, 34.327], ["M9", 38.160, 39.660], ["M9", 38.160, 44.993], ["M9", 92.160, 34.327], ["M9", 92.160, 39.660], ["M9", 92.160, 44.993], ["M9", 135.360, 34.327], ["M9", 135.360, 39.660], ["M9", 135.360, 44.993], ["M9", 146.160, 34.327], ["M9", 146.160, 39.660], ["M9", 146.160, 44.993], ["M9", 189.360, 34.327], ["M9", 189.360, 39.660], ["M9", 189.360, 44.993], ["M9", 232.560, 34.327], ["M9", 232.560, 39.660], ["M9", 232.560, 44.993], ["M9", 243.360, 34.327], ["M9", 243.360, 39.660], ["M9", 243.360, 44.993], ["M9", 38.160, 84.327], ["M9", 38.160, 89.660], ["M9", 38.160, 94.993], ["M9", 92.160, 84.327], ["M9", 92.160, 89.660], ["M9", 92.160, 94.993], ["M9", 135.360, 84.327], ["M9", 135.360, 89.660], ["M9", 135.360, 94.993], ["M9", 146.160, 84.327], ["M9", 146.160, 89.660], ["M9", 146.160, 94.993], ["M9", 189.360, 84.327], ["M9", 189.360, 89.660], ["M9", 189.360, 94.993], ["M9", 232.560, 84.327], ["M9", 232.560, 89.660], ["M9", 232.560, 94.993], ["M9", 243.360, 84.327], ["M9", 243.360, 89.660], ["M9", 243.360, 94.993], ["M9", 38.160, 134.327], ["M9", 38.160, 139.660], ["M9", 38.160, 144.993], ["M9", 92.160, 134.327], ["M9", 92.160, 139.660], ["M9", 92.160, 144.993], ["M9", 135.360, 134.327], ["M9", 135.360, 139.660], ["M9", 135.360, 144.993], ["M9", 146.160, 134.327], ["M9", 146.160, 139.660], ["M9", 146.160, 144.993], ["M9", 189.360, 134.327], ["M9", 189.360, 139.660], ["M9", 189.360, 144.993], ["M9", 232.560, 134.327], ["M9", 232.560, 139.660], ["M9", 232.560, 144.993], ["M9", 243.360, 134.327], ["M9", 243.360, 139.660], ["M9", 243.360, 144.993], ["M9", 38.160, 184.327], ["M9", 38.160, 189.660], ["M9", 38.160, 194.993], ["M9", 92.160, 184.327], ["M9", 92.160, 189.660], ["M9", 92.160, 194.993], ["M9", 135.360, 184.327], ["M9", 135.360, 189.660], ["M9", 135.360, 194.993], ["M9", 146.160, 184.327], ["M9", 146.160, 189.660], ["M9", 146.160, 194.993], ["M9", 189.360, 184.327], ["M9", 189.360, 189.660], ["M9", 189.360, 194.993], ["M9", 232.560, 184.327], ["M9", 232.560, 189.660], ["M9", 232.560, 194.993], ["M9", 243.360, 184.327], ["M9", 243.360, 189.660], ["M9", 243.360, 194.993]]
