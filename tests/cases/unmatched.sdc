# A constraint on a port that the design lacks: the flow must refuse the file
set_case_analysis 0 [get_ports scan_test]
