# Lacombe-TVA top, the layout's constraints: the functional mode with scan_en free

source constraints/tva_top/func.sdc

# Sign-off holds scan_en in the functional mode, which hides its nets from the
# repairs. The layout sets it free, so that its tree is buffered and the shift
# paths and scan_en itself get hold repair. Its setup is timed only in the shift
# mode, at the shift period, because at the functional period the tiles' 216 ps
# setup at their scan_en pins leaves the tree no time.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
