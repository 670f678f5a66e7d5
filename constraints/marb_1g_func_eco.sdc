# Orchha-MARB functional mode of marb_1g with the ECO's downstream budget,
# 50% of the period (500 ps)
set downstream_share 50
source [file join [file dirname [info script]] marb_1g_func.sdc]
