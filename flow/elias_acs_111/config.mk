# the top of release 1.2: the patched copy of the sources
FILE_LIST = build/eco/flush/files.f
PARTITION_VIEWS ?= build/flow/views-111
PARTITION_GDS ?= build/flow/results/ihp-sg13g2/acs_pair/g111/6_final.gds
include flow/elias_acs/config.mk

export SDC_FILE = constraints/elias_acs_111.sdc
export LEVEL_SDC = constraints/elias_acs_111.sdc
export ADDITIONAL_GDS := $(filter-out %/acs_pair/base/6_final.gds,$(ADDITIONAL_GDS)) $(PARTITION_GDS)
