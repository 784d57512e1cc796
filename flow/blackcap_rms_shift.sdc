# Blackcap-RMS constraints, shift mode

set blackcap_mode shift
source [file join [file dirname [info script]] blackcap_rms_common.sdc]
