# fails: SE pins have no timed path from scan_en
# the shift constraints of release 1.2, which held scan_en at 1 by case analysis
/^# scan enable$/a set_case_analysis 1 [get_ports scan_en]
