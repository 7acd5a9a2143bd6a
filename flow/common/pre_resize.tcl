# Scan enable tree and scan input nets
# Mode func holds scan_en and scan_in low, and the resizer buffers no
# constant net, so scan_en drove all 5,707 scan flops of the top from its
# port and reached them at 91 ns of slew (top-signoff-7), as it drove the
# lane's 8,276 scan enable pins (lane-route-6), and the scan_in
# port buffer of the top's first chain drove its first flop in lane 4's bank
# controller 370 um away at 666 ps of slew (top-signoff-11). The case
# analysis is lifted for the resizer's repair and set again after it
# (post_resize.tcl).
unset_case_analysis [get_ports {scan_en scan_in*}]
