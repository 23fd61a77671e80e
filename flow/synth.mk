export PLATFORM = asap7
export CORNER = WC
# SLVT is kept out of mapping, where it took two fifths of the cells, and left to timing repair
export ASAP7_USE_VT = LVT RVT

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeram_256x128.lef \
                         $(PLATFORM_HOME)/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x64.lib
