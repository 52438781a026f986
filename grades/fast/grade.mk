# frl_bridge_fast, the 1.33 GHz speed grade

# Function
# The 1.0625 GHz block's RTL, the status fix's and the deskew fix's patches
# applied to a copy of rtl/
RTL_FILES = $(SRC_RTL_FILES)

# Clock and constraints
CONSTRAINTS_DIR := constraints/fast
CORE_PERIOD_PS  := 750

# The layout's constraints add the shift clock window to the scan inputs
LAYOUT_SDC := constraints/fast/layout.sdc

# Die and core of release 1.3, which the grade replaces in the chip floorplan
FLOORPLAN_DIE := 246.24 123.12

# Four more M8 strap pairs, halfway between the others, because the east
# edge read 2.11% of static drop and 1.77% with M8's resistance halved
# (run r32)
GRID_M8_PAIRS := 4

# Each link's ingress FIFO held to the west band in global placement,
# because at 750 ps the placer draws the FIFOs round the reassembly stack,
# and the band gave the lower core_clk skew and fewer cells (run r34)
INGRESS_BAND := 1

# Lists derived from the grade's own placement
TRUNK_LIST := trunk/fast/core_clk.txt
SPARE_LIST := spares/fast/spares.txt

# Hand-off files named after the grade, around the same cell frl_bridge
HANDOFF_NAME := frl_bridge_fast

# Hash of the grade's final DEF with the deskew fix. Release 1.4's is
# grades/fast/final.sha256.
GRADE_FINAL_HASH := eco/deskew_fix/fast.sha256

# Sign-off
GRADE_DESIGN   := grades/fast/design.json
SIGNOFF_CONFIG := signoff/frl_bridge_fast.toml
SIGNOFF_DIR    := build/signoff/frl_bridge_fast
