include flow/acs_pair/config.mk

export SDC_FILE = constraints/acs_pair_111.sdc
export LEVEL_SDC = constraints/acs_pair_111.sdc
include flow/acs_pair_111/late.mk
