# Appended to the shift constraints: scan_en held at 1 leaves every SE pin untimed
set_case_analysis 1 [get_ports scan_en]
