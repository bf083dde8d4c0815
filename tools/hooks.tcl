# options of the layout tool's own that the flow's commands take, sourced by each level's setup

# buffer ports under case analysis too (scan_en, scan_mode), which else keep all their loads
set repair_design_options {-case_ports}
