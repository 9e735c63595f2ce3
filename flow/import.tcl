# the flow leaves scan_en free, so that repair buffers it and the shift paths are timed with the functional ones.
# sign-off holds it at 0 in the functional mode.
unset_case_analysis [get_ports scan_en]
