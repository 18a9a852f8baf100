# Engine top constraints, scan shift

set ime_mode shift

# scan_en is left free, so that its paths to every scan enable and clock-gate
# test enable, the lanes' too, are timed at the shift clock. The functional
# mode holds it low.

source constraints/ime.sdc
