# Wiring check of laypnr

# Count opens, dead ends, rings and joints of the wiring by metal alone
set wiring_faults [check_wiring]
