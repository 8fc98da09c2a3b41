# modes of cdec_top, 1.2 GHz speed grade (833 ps)

# Modes, functional first. Each SDC holds the mode's case analysis on scan_en, the TAP's
# test_mode register and, in capture, rst_n.
[[mode]]
name = "func"
sdc = ["constraints/cdec_top/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/cdec_top/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/cdec_top/capture.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "mbist"
sdc = ["constraints/cdec_top/mbist.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "tap"
sdc = ["constraints/cdec_top/tap.sdc"]
vars = { CORE_PERIOD_PS = "833" }
