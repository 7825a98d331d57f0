# Router hook: repair of nets held by case analysis

# Slew and load repair that also buffers the nets of ports under case
# analysis, such as scan_en and scan_mode, which plain repair leaves alone
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}
