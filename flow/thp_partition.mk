export DESIGN_NAME = thp_partition
include $(dir $(DESIGN_CONFIG))synth.mk
