# ============================================================================
# detector_1100b.toml -- detector top level signoff, grade revision B
# ============================================================================

# Revision B of the 1.1 GHz grade's top: the register port raises its
# request with the access (specification, section 15). Its layout is the
# grade's routed top with the change made by an ECO stage, on the grade's
# engine as built. Everything but the design, the folders, the frozen
# section and the crossing's description is as in detector_1100.toml.
include = "signoff/detector_1100.limits.toml"
name    = "detector_1100b"
design  = "revb/design.json"

[files]
synth = "build/revb/flow/detector/synth/synth.v"
def   = "build/revb/flow/detector/12_final.def"
gds   = "build/revb/flow/detector/detector.gds"

# ----------------------------------------------------------------------------
# Against the grade's top
# ----------------------------------------------------------------------------

# The ECO stage adds and removes logic cells around the register port's
# state flops and places the new ones in free sites; every other cell, pin,
# the outline and the clock tree stay as the grade's routed top has them.
[frozen]
start  = "build/flow_1100/detector/12_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a base-layer ECO of a few logic cells in the register port; the top has no spare cells"

[[goal]]
figure = "eco_top_cells"
value  = "cells_added + cells_removed + cells_moved"
max    = 40

[[goal]]
figure = "eco_top_moved"
value  = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/detector.sdc"]
vars = { DET_CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/detector.sdc"]
vars = { DET_CLK_PERIOD_PS = "909" }

# ----------------------------------------------------------------------------
# Port budgets beside the locked ones
# ----------------------------------------------------------------------------

# Scan ports on det_clk, half the grade's period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Clock and reset drivers
[[timing.port]]
name      = "*_clk"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "*_rst_n"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"

# Shift mode keeps the functional budgets, which all lie at 0.4 ns or more.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# Bump sites every 43.2 um, eight M9 strap pitches, in three rows, VDD and VSS
# on alternate sites. Each 16 um pad lies over three M9 straps of its net and
# feeds each at five points along the pad.
[power]
sources.VDD = [
  ["M9", 24.96, 14.775], ["M9", 24.96, 18.525], ["M9", 24.96, 22.275], ["M9", 24.96, 26.025], ["M9", 24.96, 29.775],
  ["M9", 30.36, 14.775], ["M9", 30.36, 18.525], ["M9", 30.36, 22.275], ["M9", 30.36, 26.025], ["M9", 30.36, 29.775],
  ["M9", 35.76, 14.775], ["M9", 35.76, 18.525], ["M9", 35.76, 22.275], ["M9", 35.76, 26.025], ["M9", 35.76, 29.775],
  ["M9", 111.36, 14.775], ["M9", 111.36, 18.525], ["M9", 111.36, 22.275], ["M9", 111.36, 26.025], ["M9", 111.36, 29.775],
  ["M9", 116.76, 14.775], ["M9", 116.76, 18.525], ["M9", 116.76, 22.275], ["M9", 116.76, 26.025], ["M9", 116.76, 29.775],
  ["M9", 122.16, 14.775], ["M9", 122.16, 18.525], ["M9", 122.16, 22.275], ["M9", 122.16, 26.025], ["M9", 122.16, 29.775],
  ["M9", 197.76, 14.775], ["M9", 197.76, 18.525], ["M9", 197.76, 22.275], ["M9", 197.76, 26.025], ["M9", 197.76, 29.775],
  ["M9", 203.16, 14.775], ["M9", 203.16, 18.525], ["M9", 203.16, 22.275], ["M9", 203.16, 26.025], ["M9", 203.16, 29.775],
  ["M9", 208.56, 14.775], ["M9", 208.56, 18.525], ["M9", 208.56, 22.275], ["M9", 208.56, 26.025], ["M9", 208.56, 29.775],
  ["M9", 284.16, 14.775], ["M9", 284.16, 18.525], ["M9", 284.16, 22.275], ["M9", 284.16, 26.025], ["M9", 284.16, 29.775],
  ["M9", 289.56, 14.775], ["M9", 289.56, 18.525], ["M9", 289.56, 22.275], ["M9", 289.56, 26.025], ["M9", 289.56, 29.775],
  ["M9", 294.96, 14.775], ["M9", 294.96, 18.525], ["M9", 294.96, 22.275], ["M9", 294.96, 26.025], ["M9", 294.96, 29.775],
  ["M9", 370.56, 14.775], ["M9", 370.56, 18.525], ["M9", 370.56, 22.275], ["M9", 370.56, 26.025], ["M9", 370.56, 29.775],
  ["M9", 375.96, 14.775], ["M9", 375.96, 18.525], ["M9", 375.96, 22.275], ["M9", 375.96, 26.025], ["M9", 375.96, 29.775],
  ["M9", 381.36, 14.775], ["M9", 381.36, 18.525], ["M9", 381.36, 22.275], ["M9", 381.36, 26.025], ["M9", 381.36, 29.775],
  ["M9", 456.96, 14.775], ["M9", 456.96, 18.525], ["M9", 456.96, 22.275], ["M9", 456.96, 26.025], ["M9", 456.96, 29.775],
  ["M9", 462.36, 14.775], ["M9", 462.36, 18.525], ["M9", 462.36, 22.275], ["M9", 462.36, 26.025], ["M9", 462.36, 29.775],
  ["M9", 467.76, 14.775], ["M9", 467.76, 18.525], ["M9", 467.76, 22.275], ["M9", 467.76, 26.025], ["M9", 467.76, 29.775],
  ["M9", 68.16, 57.975], ["M9", 68.16, 61.725], ["M9", 68.16, 65.475], ["M9", 68.16, 69.225], ["M9", 68.16, 72.975],
  ["M9", 73.56, 57.975], ["M9", 73.56, 61.725], ["M9", 73.56, 65.475], ["M9", 73.56, 69.225], ["M9", 73.56, 72.975],
  ["M9", 78.96, 57.975], ["M9", 78.96, 61.725], ["M9", 78.96, 65.475], ["M9", 78.96, 69.225], ["M9", 78.96, 72.975],
  ["M9", 154.56, 57.975], ["M9", 154.56, 61.725], ["M9", 154.56, 65.475], ["M9", 154.56, 69.225], ["M9", 154.56, 72.975],
  ["M9", 159.96, 57.975], ["M9", 159.96, 61.725], ["M9", 159.96, 65.475], ["M9", 159.96, 69.225], ["M9", 159.96, 72.975],
  ["M9", 165.36, 57.975], ["M9", 165.36, 61.725], ["M9", 165.36, 65.475], ["M9", 165.36, 69.225], ["M9", 165.36, 72.975],
  ["M9", 240.96, 57.975], ["M9", 240.96, 61.725], ["M9", 240.96, 65.475], ["M9", 240.96, 69.225], ["M9", 240.96, 72.975],
  ["M9", 246.36, 57.975], ["M9", 246.36, 61.725], ["M9", 246.36, 65.475], ["M9", 246.36, 69.225], ["M9", 246.36, 72.975],
  ["M9", 251.76, 57.975], ["M9", 251.76, 61.725], ["M9", 251.76, 65.475], ["M9", 251.76, 69.225], ["M9", 251.76, 72.975],
  ["M9", 327.36, 57.975], ["M9", 327.36, 61.725], ["M9", 327.36, 65.475], ["M9", 327.36, 69.225], ["M9", 327.36, 72.975],
  ["M9", 332.76, 57.975], ["M9", 332.76, 61.725], ["M9", 332.76, 65.475], ["M9", 332.76, 69.225], ["M9", 332.76, 72.975],
  ["M9", 338.16, 57.975], ["M9", 338.16, 61.725], ["M9", 338.16, 65.475], ["M9", 338.16, 69.225], ["M9", 338.16, 72.975],
  ["M9", 413.76, 57.975], ["M9", 413.76, 61.725], ["M9", 413.76, 65.475], ["M9", 413.76, 69.225], ["M9", 413.76, 72.975],
  ["M9", 419.16, 57.975], ["M9", 419.16, 61.725], ["M9", 419.16, 65.475], ["M9", 419.16, 69.225], ["M9", 419.16, 72.975],
  ["M9", 424.56, 57.975], ["M9", 424.56, 61.725], ["M9", 424.56, 65.475], ["M9", 424.56, 69.225], ["M9", 424.56, 72.975],
  ["M9", 500.16, 57.975], ["M9", 500.16, 61.725], ["M9", 500.16, 65.475], ["M9", 500.16, 69.225], ["M9", 500.16, 72.975],
  ["M9", 505.56, 57.975], ["M9", 505.56, 61.725], ["M9", 505.56, 65.475], ["M9", 505.56, 69.225], ["M9", 505.56, 72.975],
  ["M9", 510.96, 57.975], ["M9", 510.96, 61.725], ["M9", 510.96, 65.475], ["M9", 510.96, 69.225], ["M9", 510.96, 72.975],
  ["M9", 24.96, 101.175], ["M9", 24.96, 104.925], ["M9", 24.96, 108.675], ["M9", 24.96, 112.425], ["M9", 24.96, 116.175],
  ["M9", 30.36, 101.175], ["M9", 30.36, 104.925], ["M9", 30.36, 108.675], ["M9", 30.36, 112.425], ["M9", 30.36, 116.175],
  ["M9", 35.76, 101.175], ["M9", 35.76, 104.925], ["M9", 35.76, 108.675], ["M9", 35.76, 112.425], ["M9", 35.76, 116.175],
  ["M9", 111.36, 101.175], ["M9", 111.36, 104.925], ["M9", 111.36, 108.675], ["M9", 111.36, 112.425], ["M9", 111.36, 116.175],
  ["M9", 116.76, 101.175], ["M9", 116.76, 104.925], ["M9", 116.76, 108.675], ["M9", 116.76, 112.425], ["M9", 116.76, 116.175],
  ["M9", 122.16, 101.175], ["M9", 122.16, 104.925], ["M9", 122.16, 108.675], ["M9", 122.16, 112.425], ["M9", 122.16, 116.175],
  ["M9", 197.76, 101.175], ["M9", 197.76, 104.925], ["M9", 197.76, 108.675], ["M9", 197.76, 112.425], ["M9", 197.76, 116.175],
  ["M9", 203.16, 101.175], ["M9", 203.16, 104.925], ["M9", 203.16, 108.675], ["M9", 203.16, 112.425], ["M9", 203.16, 116.175],
  ["M9", 208.56, 101.175], ["M9", 208.56, 104.925], ["M9", 208.56, 108.675], ["M9", 208.56, 112.425], ["M9", 208.56, 116.175],
  ["M9", 284.16, 101.175], ["M9", 284.16, 104.925], ["M9", 284.16, 108.675], ["M9", 284.16, 112.425], ["M9", 284.16, 116.175],
  ["M9", 289.56, 101.175], ["M9", 289.56, 104.925], ["M9", 289.56, 108.675], ["M9", 289.56, 112.425], ["M9", 289.56, 116.175],
  ["M9", 294.96, 101.175], ["M9", 294.96, 104.925], ["M9", 294.96, 108.675], ["M9", 294.96, 112.425], ["M9", 294.96, 116.175],
  ["M9", 370.56, 101.175], ["M9", 370.56, 104.925], ["M9", 370.56, 108.675], ["M9", 370.56, 112.425], ["M9", 370.56, 116.175],
  ["M9", 375.96, 101.175], ["M9", 375.96, 104.925], ["M9", 375.96, 108.675], ["M9", 375.96, 112.425], ["M9", 375.96, 116.175],
  ["M9", 381.36, 101.175], ["M9", 381.36, 104.925], ["M9", 381.36, 108.675], ["M9", 381.36, 112.425], ["M9", 381.36, 116.175],
  ["M9", 456.96, 101.175], ["M9", 456.96, 104.925], ["M9", 456.96, 108.675], ["M9", 456.96, 112.425], ["M9", 456.96, 116.175],
  ["M9", 462.36, 101.175], ["M9", 462.36, 104.925], ["M9", 462.36, 108.675], ["M9", 462.36, 112.425], ["M9", 462.36, 116.175],
  ["M9", 467.76, 101.175], ["M9", 467.76, 104.925], ["M9", 467.76, 108.675], ["M9", 467.76, 112.425], ["M9", 467.76, 116.175],
]
sources.VSS = [
  ["M9", 65.46, 14.775], ["M9", 65.46, 18.525], ["M9", 65.46, 22.275], ["M9", 65.46, 26.025], ["M9", 65.46, 29.775],
  ["M9", 70.86, 14.775], ["M9", 70.86, 18.525], ["M9", 70.86, 22.275], ["M9", 70.86, 26.025], ["M9", 70.86, 29.775],
  ["M9", 76.26, 14.775], ["M9", 76.26, 18.525], ["M9", 76.26, 22.275], ["M9", 76.26, 26.025], ["M9", 76.26, 29.775],
  ["M9", 151.86, 14.775], ["M9", 151.86, 18.525], ["M9", 151.86, 22.275], ["M9", 151.86, 26.025], ["M9", 151.86, 29.775],
  ["M9", 157.26, 14.775], ["M9", 157.26, 18.525], ["M9", 157.26, 22.275], ["M9", 157.26, 26.025], ["M9", 157.26, 29.775],
  ["M9", 162.66, 14.775], ["M9", 162.66, 18.525], ["M9", 162.66, 22.275], ["M9", 162.66, 26.025], ["M9", 162.66, 29.775],
  ["M9", 238.26, 14.775], ["M9", 238.26, 18.525], ["M9", 238.26, 22.275], ["M9", 238.26, 26.025], ["M9", 238.26, 29.775],
  ["M9", 243.66, 14.775], ["M9", 243.66, 18.525], ["M9", 243.66, 22.275], ["M9", 243.66, 26.025], ["M9", 243.66, 29.775],
  ["M9", 249.06, 14.775], ["M9", 249.06, 18.525], ["M9", 249.06, 22.275], ["M9", 249.06, 26.025], ["M9", 249.06, 29.775],
  ["M9", 324.66, 14.775], ["M9", 324.66, 18.525], ["M9", 324.66, 22.275], ["M9", 324.66, 26.025], ["M9", 324.66, 29.775],
  ["M9", 330.06, 14.775], ["M9", 330.06, 18.525], ["M9", 330.06, 22.275], ["M9", 330.06, 26.025], ["M9", 330.06, 29.775],
  ["M9", 335.46, 14.775], ["M9", 335.46, 18.525], ["M9", 335.46, 22.275], ["M9", 335.46, 26.025], ["M9", 335.46, 29.775],
  ["M9", 411.06, 14.775], ["M9", 411.06, 18.525], ["M9", 411.06, 22.275], ["M9", 411.06, 26.025], ["M9", 411.06, 29.775],
  ["M9", 416.46, 14.775], ["M9", 416.46, 18.525], ["M9", 416.46, 22.275], ["M9", 416.46, 26.025], ["M9", 416.46, 29.775],
  ["M9", 421.86, 14.775], ["M9", 421.86, 18.525], ["M9", 421.86, 22.275], ["M9", 421.86, 26.025], ["M9", 421.86, 29.775],
  ["M9", 497.46, 14.775], ["M9", 497.46, 18.525], ["M9", 497.46, 22.275], ["M9", 497.46, 26.025], ["M9", 497.46, 29.775],
  ["M9", 502.86, 14.775], ["M9", 502.86, 18.525], ["M9", 502.86, 22.275], ["M9", 502.86, 26.025], ["M9", 502.86, 29.775],
  ["M9", 508.26, 14.775], ["M9", 508.26, 18.525], ["M9", 508.26, 22.275], ["M9", 508.26, 26.025], ["M9", 508.26, 29.775],
  ["M9", 22.26, 57.975], ["M9", 22.26, 61.725], ["M9", 22.26, 65.475], ["M9", 22.26, 69.225], ["M9", 22.26, 72.975],
  ["M9", 27.66, 57.975], ["M9", 27.66, 61.725], ["M9", 27.66, 65.475], ["M9", 27.66, 69.225], ["M9", 27.66, 72.975],
  ["M9", 33.06, 57.975], ["M9", 33.06, 61.725], ["M9", 33.06, 65.475], ["M9", 33.06, 69.225], ["M9", 33.06, 72.975],
  ["M9", 108.66, 57.975], ["M9", 108.66, 61.725], ["M9", 108.66, 65.475], ["M9", 108.66, 69.225], ["M9", 108.66, 72.975],
  ["M9", 114.06, 57.975], ["M9", 114.06, 61.725], ["M9", 114.06, 65.475], ["M9", 114.06, 69.225], ["M9", 114.06, 72.975],
  ["M9", 119.46, 57.975], ["M9", 119.46, 61.725], ["M9", 119.46, 65.475], ["M9", 119.46, 69.225], ["M9", 119.46, 72.975],
  ["M9", 195.06, 57.975], ["M9", 195.06, 61.725], ["M9", 195.06, 65.475], ["M9", 195.06, 69.225], ["M9", 195.06, 72.975],
  ["M9", 200.46, 57.975], ["M9", 200.46, 61.725], ["M9", 200.46, 65.475], ["M9", 200.46, 69.225], ["M9", 200.46, 72.975],
  ["M9", 205.86, 57.975], ["M9", 205.86, 61.725], ["M9", 205.86, 65.475], ["M9", 205.86, 69.225], ["M9", 205.86, 72.975],
  ["M9", 281.46, 57.975], ["M9", 281.46, 61.725], ["M9", 281.46, 65.475], ["M9", 281.46, 69.225], ["M9", 281.46, 72.975],
  ["M9", 286.86, 57.975], ["M9", 286.86, 61.725], ["M9", 286.86, 65.475], ["M9", 286.86, 69.225], ["M9", 286.86, 72.975],
  ["M9", 292.26, 57.975], ["M9", 292.26, 61.725], ["M9", 292.26, 65.475], ["M9", 292.26, 69.225], ["M9", 292.26, 72.975],
  ["M9", 367.86, 57.975], ["M9", 367.86, 61.725], ["M9", 367.86, 65.475], ["M9", 367.86, 69.225], ["M9", 367.86, 72.975],
  ["M9", 373.26, 57.975], ["M9", 373.26, 61.725], ["M9", 373.26, 65.475], ["M9", 373.26, 69.225], ["M9", 373.26, 72.975],
  ["M9", 378.66, 57.975], ["M9", 378.66, 61.725], ["M9", 378.66, 65.475], ["M9", 378.66, 69.225], ["M9", 378.66, 72.975],
  ["M9", 454.26, 57.975], ["M9", 454.26, 61.725], ["M9", 454.26, 65.475], ["M9", 454.26, 69.225], ["M9", 454.26, 72.975],
  ["M9", 459.66, 57.975], ["M9", 459.66, 61.725], ["M9", 459.66, 65.475], ["M9", 459.66, 69.225], ["M9", 459.66, 72.975],
  ["M9", 465.06, 57.975], ["M9", 465.06, 61.725], ["M9", 465.06, 65.475], ["M9", 465.06, 69.225], ["M9", 465.06, 72.975],
  ["M9", 65.46, 101.175], ["M9", 65.46, 104.925], ["M9", 65.46, 108.675], ["M9", 65.46, 112.425], ["M9", 65.46, 116.175],
  ["M9", 70.86, 101.175], ["M9", 70.86, 104.925], ["M9", 70.86, 108.675], ["M9", 70.86, 112.425], ["M9", 70.86, 116.175],
  ["M9", 76.26, 101.175], ["M9", 76.26, 104.925], ["M9", 76.26, 108.675], ["M9", 76.26, 112.425], ["M9", 76.26, 116.175],
  ["M9", 151.86, 101.175], ["M9", 151.86, 104.925], ["M9", 151.86, 108.675], ["M9", 151.86, 112.425], ["M9", 151.86, 116.175],
  ["M9", 157.26, 101.175], ["M9", 157.26, 104.925], ["M9", 157.26, 108.675], ["M9", 157.26, 112.425], ["M9", 157.26, 116.175],
  ["M9", 162.66, 101.175], ["M9", 162.66, 104.925], ["M9", 162.66, 108.675], ["M9", 162.66, 112.425], ["M9", 162.66, 116.175],
  ["M9", 238.26, 101.175], ["M9", 238.26, 104.925], ["M9", 238.26, 108.675], ["M9", 238.26, 112.425], ["M9", 238.26, 116.175],
  ["M9", 243.66, 101.175], ["M9", 243.66, 104.925], ["M9", 243.66, 108.675], ["M9", 243.66, 112.425], ["M9", 243.66, 116.175],
  ["M9", 249.06, 101.175], ["M9", 249.06, 104.925], ["M9", 249.06, 108.675], ["M9", 249.06, 112.425], ["M9", 249.06, 116.175],
  ["M9", 324.66, 101.175], ["M9", 324.66, 104.925], ["M9", 324.66, 108.675], ["M9", 324.66, 112.425], ["M9", 324.66, 116.175],
  ["M9", 330.06, 101.175], ["M9", 330.06, 104.925], ["M9", 330.06, 108.675], ["M9", 330.06, 112.425], ["M9", 330.06, 116.175],
  ["M9", 335.46, 101.175], ["M9", 335.46, 104.925], ["M9", 335.46, 108.675], ["M9", 335.46, 112.425], ["M9", 335.46, 116.175],
  ["M9", 411.06, 101.175], ["M9", 411.06, 104.925], ["M9", 411.06, 108.675], ["M9", 411.06, 112.425], ["M9", 411.06, 116.175],
  ["M9", 416.46, 101.175], ["M9", 416.46, 104.925], ["M9", 416.46, 108.675], ["M9", 416.46, 112.425], ["M9", 416.46, 116.175],
  ["M9", 421.86, 101.175], ["M9", 421.86, 104.925], ["M9", 421.86, 108.675], ["M9", 421.86, 112.425], ["M9", 421.86, 116.175],
  ["M9", 497.46, 101.175], ["M9", 497.46, 104.925], ["M9", 497.46, 108.675], ["M9", 497.46, 112.425], ["M9", 497.46, 116.175],
  ["M9", 502.86, 101.175], ["M9", 502.86, 104.925], ["M9", 502.86, 108.675], ["M9", 502.86, 112.425], ["M9", 502.86, 116.175],
  ["M9", 508.26, 101.175], ["M9", 508.26, 104.925], ["M9", 508.26, 108.675], ["M9", 508.26, 112.425], ["M9", 508.26, 116.175],
]

# ----------------------------------------------------------------------------
# Hardened engine and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "engine"
lef  = "build/flow_1100/engine/engine.lef"
lib  = { slow = "build/flow_1100/engine/engine_SS.lib", fast = "build/flow_1100/engine/engine_FF.lib", typical = "build/flow_1100/engine/engine_TT.lib" }
gds  = "build/flow_1100/engine/engine.gds"
report = "build/signoff/engine_1100/report.json"

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["det_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted at any time and released through each domain's own two-stage synchronizer; det_rst_n also clears the register port's det_clear, which det_released samples at reg_clk"

[[crossing]]
scheme = "reset"
from   = ["det_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers stay out of the chains, so shift keeps the functional reset path"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_reg_domain.cross_req*"]
reason = "request level of the four-phase register handshake into det_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_det_domain.cross_ack*", "u_csr_det_domain.cross_idle*", "u_csr_det_domain.cross_live*", "u_reset_tree.leaf*"]
reason = "acknowledge, idle and live levels of the handshake, and the det domain's released reset (a reset-tree leaf) for PORT_STATUS, into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_reg_domain.cross_write*", "u_csr_reg_domain.cross_addr*", "u_csr_reg_domain.cross_wdata*"]
reason = "access launched at the reg_clk edge that raises the request, or earlier, and held until after the acknowledge is seen; the det side captures it at the third det_clk edge counting the one that first catches the request, and the reg_clk to det_clk bound of one det_clk period holds every path from it"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_det_domain.cross_rdata*"]
reason = "read data has no reset and changes only with a rising acknowledge of a done access or while the request is seen low, so it holds from before the reg side can see an acknowledge until after the reg side has loaded it and dropped the request, also across a det_clk reset"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["smp_data[124]", "smp_data[125]", "smp_data[126]", "smp_data[127]"]
reason = "bits 15 to 12 of the beat-control field are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = [
  "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]",
  "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]",
  "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
  "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]",
  "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
]
reason = "no register of the map has a writable bit above bit 5"
