source constraints/ray_engine.func.sdc

# scan_en and scan_mode are left free during implementation so that the
# shift paths are repaired together with the functional ones
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
