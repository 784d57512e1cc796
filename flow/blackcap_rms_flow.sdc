# Blackcap-RMS constraints for the flow, scan_en free

set blackcap_mode flow
source [file join [file dirname [info script]] blackcap_rms_common.sdc]
