# memctl stock flow, reduced configuration

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# design
export DESIGN_NAME = memctl_small
export DESIGN_NICKNAME = memctl_small

# floorplan
export DIE_AREA = 0 0 104.22 55.62
export CORE_AREA = 2.16 2.16 102.06 53.46
export MEMCTL_SRAM_ROWS = bottom


# repair
# Keep the full TNS repair, which is quick at this size
export TNS_END_PERCENT = 100
