# Orchha-MARB functional mode with the ECO's downstream budget (50%)
set downstream_budget 588
source [file join [file dirname [info script]] marb_func.sdc]
