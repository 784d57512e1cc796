# Blackcap-RMS constraints, func mode

set blackcap_mode func
source [file join [file dirname [info script]] blackcap_rms_common.sdc]
