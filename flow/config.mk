# DESIGN
DESIGN_NAME := bbrx
PLATFORM := ihp-sg13g2
ACS_UNITS ?= 32
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
          RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# MODES AND CORNERS
MODES := func shift capture
CORNERS := slow fast
SDC_FILE := constraints/func.sdc
