# Stages after placement read this file instead of config.mk, so that their
# settings stay out of the stamps of synthesis and placement.
include $(dir $(DESIGN_CONFIG))config.mk

# TILE VIEWS
# From the tree on, the routed tile's own views, with its clock insertion.
export TILE_LIB_SLOW = $(TILE_VIEWS)/xattn_tile_slow.lib
export TILE_LIB_FAST = $(TILE_VIEWS)/xattn_tile_fast.lib

include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/final.mk
