export DESIGN_NAME = palawan_thp
include $(dir $(DESIGN_CONFIG))synth.mk

export SYNTH_BLACKBOXES = thp_partition
