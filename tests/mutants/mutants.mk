# RX TIMING RUN ON A BAD COPY
# The bad copy of the top clocks the receive side on the inverted clk_rx, so
# it takes the rx inputs at the falling edge. The target passes only when the
# rx_timing run fails on it. It needs the bench file list of tb/bench.mk.
RX_TIMING_BAD_DIR := $(BENCH_DIR)/rx_timing_bad
RX_TIMING_PATCH := tests/cases/mutants/rx_clock_inverted.patch

.PHONY: bench-rx-timing-bad

bench-rx-timing-bad: $(BENCH_FILES) $(RTL) $(SRAM_MODELS) $(RX_TIMING_PATCH)
	rm -rf $(RX_TIMING_BAD_DIR)
	mkdir -p $(RX_TIMING_BAD_DIR)/rtl
	cp rtl/camas_mud.sv $(RX_TIMING_BAD_DIR)/rtl/camas_mud.sv
	patch --no-backup-if-mismatch $(RX_TIMING_BAD_DIR)/rtl/camas_mud.sv $(RX_TIMING_PATCH)
	$(call bench_sources,$(RX_TIMING_BAD_DIR),$(subst rtl/camas_mud.sv,$(RX_TIMING_BAD_DIR)/rtl/camas_mud.sv,$(RTL)))
	$(call BENCH_SIM,$(RX_TIMING_BAD_DIR)/sources.f,$(BENCH_TOP)) +test=rx_timing +period_ns=$(BENCH_PERIOD) \
	  > $(RX_TIMING_BAD_DIR)/run.log 2>&1; echo "exit $$?" >> $(RX_TIMING_BAD_DIR)/run.log
	grep '^BENCH\|^exit' $(RX_TIMING_BAD_DIR)/run.log
	! grep -q '^BENCH PASS' $(RX_TIMING_BAD_DIR)/run.log
	grep -q '^BENCH FAIL .*(rx inputs settling' $(RX_TIMING_BAD_DIR)/run.log
