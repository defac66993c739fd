# Scan control

# The flow leaves scan_en and scan_mode free, so that repair sees both the functional and the shift paths.
if {$scan_value ne ""} {
  # scan_en and scan_mode are static within a mode: both 0 in func, both 1 in shift.
  set_case_analysis $scan_value [get_ports {scan_en scan_mode}]
}

if {$mode eq "shift"} {
  # The tester holds both resets released through the whole shift, so shift times no reset path.
  set_case_analysis 1 [get_ports {link_rst_n apb_rst_n}]
}
