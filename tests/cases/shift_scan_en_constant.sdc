# shift with scan_en held by case analysis, as before it was timed; the scan enable report must fail on it
source constraints/shift.sdc
set_case_analysis 1 [get_ports scan_en]
