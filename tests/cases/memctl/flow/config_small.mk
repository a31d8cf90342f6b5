# memctl stock flow, reduced configuration

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# design
export DESIGN_NAME = memctl_small
export DESIGN_NICKNAME = memctl_small

# floorplan
export DIE_AREA = 0 0 96 58
export CORE_AREA = 2.16 2.16 93.84 55.84
export MEMCTL_SRAM_ROWS = bottom

