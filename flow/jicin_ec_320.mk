# ============================================================================
# jicin_ec_320.mk : settings of the 320-tap derivative
# ============================================================================

DESIGN_FILE      := design_320.json
BUILD_DIR        := build/flow_320
LAYOUT_GRADE     := 1
