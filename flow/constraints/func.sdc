# Read after txsch.sdc for the functional mode.

# Functional mode: the scan enable is held low, so flops capture D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
