# router options for the stage scripts

# the tree builder spends skew on timing unless a bound is given
set cts_tool_options {-max_skew 25 -no_inverters}

# repair_design leaves nets of ports under case analysis alone unless asked, and scan_en is one
set repair_design_tool_options {-case_ports}
