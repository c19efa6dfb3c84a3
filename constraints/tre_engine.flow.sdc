# tre_engine constraints for placement, clock tree and routing (ps, fF)
source constraints/tre_engine.func.sdc

# Scan enable and test mode stay free in the flow, so that the shift paths between chained flops get
# hold repair at the fast corner and the scan enable gets a buffer tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both settle over several shift-rate cycles before a capture edge, and the shift mode times them at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode}]
