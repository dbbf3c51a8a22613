# ----------------------------------------------------------------------------
# resize.tcl    Scan enable freed for the design repair
# ----------------------------------------------------------------------------

# repair_design leaves nets under case analysis alone, and scan_en, held by
# it in both modes, reaches every scan flip-flop and clock gate (about
# 7,000 pins). It is freed for this step so that the repair buffers it for
# slew and capacitance; later steps read the constraints with the case
# analysis again.
unset_case_analysis [get_ports scan_en]
