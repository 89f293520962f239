# Melaleuca-HRU implementation constraints

# The flow copies this file into its results, so the functional SDC is found
# through the flow's settings.
source $::env(HRU_FUNC_SDC)

# Scan enable left free
# The functional SDC holds scan_en low, which would leave scan_en unbuffered
# and the shift paths without hold repair. The flow times both modes at once
# with scan_en free. The shift SDC times scan_en's setup, with its 4000 ps
# budget at 10 ns, so it is not checked here at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
