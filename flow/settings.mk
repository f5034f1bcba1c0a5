# the flow's settings as the flow resolves them for one variant, for the floorplan check
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SETTINGS_NAMES = DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: print-settings

print-settings:
	@$(foreach name,$(SETTINGS_NAMES),$(if $($(name)),echo 'export $(name) = $($(name))';))
