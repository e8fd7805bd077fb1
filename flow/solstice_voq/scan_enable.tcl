# SCAN ENABLE SETUP
# The flow's constraints leave scan_en free at the functional period with a
# token input delay. It is held low in func mode and switches only at the
# 10 ns shift period, so its setup paths at 1 GHz are not real. Across the
# strip, with about 7,700 loads, they failed by 110 ps and kept the repairs
# from the functional paths, so the flow's repairs leave out setup from
# scan_en. Its hold paths, and every shift path from a scan input, stay.
set_false_path -setup -from [get_ports scan_en]
