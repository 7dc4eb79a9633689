# -----------------------------------------------------------------------------
# config.mk : flow settings for the floorplan check cases
# -----------------------------------------------------------------------------

export DESIGN_NAME       = botda_fiber
export PLATFORM          = ihp-sg13g2

export ADDITIONAL_LEFS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
export MACRO_PLACE_HALO  = 10 10
export MAX_ROUTING_LAYER = Metal5
