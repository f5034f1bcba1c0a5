export OPENROAD_EXE ?= /usr/local/bin/laypnr

# the router's hold repair also pads ends that meet a positive margin narrowly; the grade's repairs pad only the
# ends that miss it
export FAST_HOLD_ARGS = -hold_missed_only

# revision 3's metal change: the router's rule and wiring checks of the changed layout, in laypnr's own commands
export METAL_DRC_SCRIPT = $(TDF_ROOT)/tools/metal_drc.tcl
