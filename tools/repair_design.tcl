# Design repair

# Buffer the nets of ports under case analysis too, so that scan_en gets a tree
repair_design -case_ports
