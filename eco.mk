# functional ECO on the released top: the stall counter PERF_STALLS
# rtl/, tb/ and tests/cases/ stay as released; the ECO's change to them is the patches in eco/, applied in
# name order to a copy in the build folder, which the ECO's design description names
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/bench.mk tb/models/* tests/cases/*/* tests/cases/*.py))

$(eval $(call stage_inputs,$(ECO_DIR)/source,$(ECO_PATCHES) $(ECO_ORIGINALS)))
$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/applied

# the patched testbench on the patched RTL, every run of the sign-off list, from the copy's root
ECO_BENCH_DIR := $(abspath $(ECO_DIR)/bench)
bench-eco: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench-all BENCH_DIR=$(ECO_BENCH_DIR)

# one run: make bench-eco-run TEST=back_to_back
bench-eco-run: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(ECO_BENCH_DIR)

.PHONY: eco-source bench-eco bench-eco-run
