# The error-interrupt clear is made in metal alone on the routed top of release 1.6.
[frozen]
start = "build/top/10_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change takes spare cells of the base and rewires them, so every cell, fill included, stays where the base put it, the pins and outline stand, and no clock net changes"
