# memory budget
# a session that holds a share waits until it fits beside the shares already held in MEMORY_STATE; the 4 GiB
# left of the machine's 48 go to the layout stages, builds and shells, which hold none
MEMORY_BUDGET ?= 44
MEMORY_STATE ?= build/memory/slots
memory_slot = python3 flow/common/memory_slot.py --budget $(MEMORY_BUDGET) --state $(MEMORY_STATE) --name $(2) $(1) --

# shares in GiB against the peaks measured on release 2.0's build (runs/memory.rst), each the summed resident
# memory of a session's processes sampled once a second by flow/common/memory_peak.py; whole runs and DRC
# draws grow with their cores, and the figures per core extrapolate the peaks at -j 5
#
#   session                                    peak measured                 share
#   top whole run (spmv_engine)                16.22 at -j 5                 10 + 2 a core
#   slice whole run (spmv_slice)               12.36 at -j 5                 4 + 2 a core
#   top DRC draw                               3.62 at -j 2, 4.88 at -j 5    3 + 0.5 a core
#   slice DRC draw                             1.78 at -j 2, 3.04 at -j 5    1.5 + 0.5 a core
#   OpenSTA on the flat netlist (flat, view)   5.29                          6
#   layout tool on the flat netlist (flat)     1.64                          2
#   OpenSTA with the slice's views (view)      0.72                          1
#   constraints of one mode and corner         1.16                          1.5
MEMORY_TOP_RUN := 10
MEMORY_TOP_RUN_CORE := 2
MEMORY_SLICE_RUN := 4
MEMORY_SLICE_RUN_CORE := 2
MEMORY_TOP_DRC := 3
MEMORY_TOP_DRC_CORE := 0.5
MEMORY_SLICE_DRC := 1.5
MEMORY_SLICE_DRC_CORE := 0.5
MEMORY_FLAT_SESSION := 6
MEMORY_FLAT_LAYOUT := 2
MEMORY_VIEW_SESSION := 1
MEMORY_CONSTRAINTS := 1.5

# share of a sign-off run or DRC draw of one configuration: configuration, RUN or DRC, cores
# every configuration that is not a top is judged as a slice
memory_level = $(if $(filter $(TOP_CONFIGS),$(1)),TOP,SLICE)
memory_share = $(shell awk 'BEGIN { print $(MEMORY_$(call memory_level,$(1))_$(2)) + \
	$(MEMORY_$(call memory_level,$(1))_$(2)_CORE) * $(3) }')
