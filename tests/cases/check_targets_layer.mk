# ===========================================================================
# check_targets_layer.mk : flow settings with signals routed on M8
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export MAX_ROUTING_LAYER = M8
