# -----------------------------------------------------------------------------
# sim.mk  Simulator command line of the scan and four-state checks
# -----------------------------------------------------------------------------

ifndef SIM_MK
SIM_MK := 1

SIMULATOR   ?= poppy
SIM_THREADS ?= 2
SIM_SEED    ?= 1

# Four states, with the cells' timing paths and checks off, so a netlist runs
# from X with the kit's models and no delays
SIM_OPTIONS := -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# The kit's array model alone in two states, every word starting at zero, for
# make bench-kit-array; the rest of the design stays in four states
SIM_ARRAY_ZERO_START := --two-state=0 --two-state-module fakeram_256x64

# $(call simulate,FILE_LIST,TOP,LIBRARIES,PLUSARGS,LOG)
# Libraries only lend modules that the sources instantiate. The simulator exits
# non-zero on $error and on a failed assertion.
simulate = $(SIMULATOR) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(addprefix -v ,$(3)) $(4) > $(5) 2>&1

endif
