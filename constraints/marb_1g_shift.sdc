# Orchha-MARB scan shift mode of marb_1g: the base's, with the crossings held
# to one period of the 1.0 GHz core clock
set functional_period 1000
source [file join [file dirname [info script]] marb_shift.sdc]
