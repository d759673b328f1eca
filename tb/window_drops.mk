# WINDOW DROP CASES
# Cases A to D drop windows while they are open and check the records, drop
# headers and registers that follow. The bad target runs them on the sequencer
# from before the mend, which queued every lost window, and passes only when
# each case fails with the messages of that fault.
WINDOW_DROPS_DIR ?= build/bench_checks/window_drops
WINDOW_DROPS_TOP := window_drops_tb
WINDOW_DROPS_BENCH := tb/window_drops_tb.sv
WINDOW_DROPS_DATA := $(wildcard tests/cases/workload/*.hex)
WINDOW_DROPS_PATCH := tests/cases/bench/lost_windows_queued.patch

.PHONY: bench-window-drops bench-window-drops-bad

# File list in folder $(1) from the RTL list $(2)
define window_drops_sources
	test -n "$(call BENCH_SIM,list,top)" || { echo "BENCH_SIM is not defined"; exit 2; }
	mkdir -p $(1)
	printf '`timescale 1ns/1ps\n`define FUNCTIONAL\n`define UNIT_DELAY\n' > $(1)/defines.v
	printf '%s\n' $(1)/defines.v $(SRAM_MODELS) $(BENCH_CELLS) $(2) $(WINDOW_DROPS_BENCH) > $(1)/sources.f
endef

# One run of the four cases. It passes when every case passes and the log
# shows no error and no SRAM collision warning.
WINDOW_DROPS_GOOD_DIR = $(WINDOW_DROPS_DIR)/good

bench-window-drops: $(WINDOW_DROPS_BENCH) $(WINDOW_DROPS_DATA) $(RTL) $(SRAM_MODELS)
	rm -rf $(WINDOW_DROPS_GOOD_DIR)
	$(call window_drops_sources,$(WINDOW_DROPS_GOOD_DIR),$(RTL))
	$(call BENCH_SIM,$(WINDOW_DROPS_GOOD_DIR)/sources.f,$(WINDOW_DROPS_TOP)) +case=all \
	  > $(WINDOW_DROPS_GOOD_DIR)/run.log 2>&1; echo "exit $$?" >> $(WINDOW_DROPS_GOOD_DIR)/run.log
	grep '^CASE\|^ERROR\|^BENCH\|^exit' $(WINDOW_DROPS_GOOD_DIR)/run.log
	grep -q '^exit 0$$' $(WINDOW_DROPS_GOOD_DIR)/run.log
	test "$$(grep '^BENCH' $(WINDOW_DROPS_GOOD_DIR)/run.log | tail -n 1)" = "BENCH PASS"
	test "$$(grep -c '^CASE [ABCD] PASS' $(WINDOW_DROPS_GOOD_DIR)/run.log)" -eq 4
	! grep -q '%Error\|^ERROR\|BENCH FAIL\|WARNING: Writing and reading' $(WINDOW_DROPS_GOOD_DIR)/run.log

# The same run on the sequencer from before the mend
WINDOW_DROPS_BAD_DIR = $(WINDOW_DROPS_DIR)/bad

bench-window-drops-bad: $(WINDOW_DROPS_BENCH) $(WINDOW_DROPS_DATA) $(RTL) $(SRAM_MODELS) $(WINDOW_DROPS_PATCH)
	rm -rf $(WINDOW_DROPS_BAD_DIR)
	mkdir -p $(WINDOW_DROPS_BAD_DIR)/rtl
	cp rtl/sequencer.sv $(WINDOW_DROPS_BAD_DIR)/rtl/sequencer.sv
	patch --no-backup-if-mismatch $(WINDOW_DROPS_BAD_DIR)/rtl/sequencer.sv $(WINDOW_DROPS_PATCH)
	$(call window_drops_sources,$(WINDOW_DROPS_BAD_DIR),$(subst rtl/sequencer.sv,$(WINDOW_DROPS_BAD_DIR)/rtl/sequencer.sv,$(RTL)))
	$(call BENCH_SIM,$(WINDOW_DROPS_BAD_DIR)/sources.f,$(WINDOW_DROPS_TOP)) +case=all \
	  > $(WINDOW_DROPS_BAD_DIR)/run.log 2>&1; echo "exit $$?" >> $(WINDOW_DROPS_BAD_DIR)/run.log
	grep '^CASE\|^BENCH\|^exit' $(WINDOW_DROPS_BAD_DIR)/run.log
	! grep -q '^exit 0$$' $(WINDOW_DROPS_BAD_DIR)/run.log
	! grep -q '^BENCH PASS' $(WINDOW_DROPS_BAD_DIR)/run.log
	test "$$(grep -c '^CASE [ABCD] FAIL' $(WINDOW_DROPS_BAD_DIR)/run.log)" -eq 4
	# A: carrier 5 meets a full queue, and the lost windows are counted late and not merged
	grep -qF 'ERROR case A: DROP_COUNT 6 reads 0x000, expected 0x302 just after the disable' $(WINDOW_DROPS_BAD_DIR)/run.log
	grep -qF 'ERROR case A: final: carrier 5 window 0 not detected' $(WINDOW_DROPS_BAD_DIR)/run.log
	grep -qF 'ERROR case A: final: carrier 5 drop headers [reason 1 count 1 window 0], expected []' $(WINDOW_DROPS_BAD_DIR)/run.log
	grep -qF 'ERROR case A: final: carrier 6 drop headers [reason 3 count 1 window 0, reason 3 count 1 window 1], expected [reason 3 count 2 window 1]' \
	  $(WINDOW_DROPS_BAD_DIR)/run.log
	# B: the drops are not counted at once, and four complete windows meet a full queue
	grep -qF 'ERROR case B: carrier disable: DROP_COUNT 1 reads 0x000, expected 0x301 30 cycles after the drops' $(WINDOW_DROPS_BAD_DIR)/run.log
	grep -qF 'ERROR case B: carrier disable: IRQ_STATUS reads 0x00000, expected 0x0003e 30 cycles after the drops' $(WINDOW_DROPS_BAD_DIR)/run.log
	grep -qF 'ERROR case B: carrier disable final: carrier 4 drop headers [reason 1 count 1 window 1, reason 3 count 1 window 0], expected [reason 3 count 1 window 0]' \
	  $(WINDOW_DROPS_BAD_DIR)/run.log
	grep -qF 'ERROR case B: receive reset: DROP_COUNT 1 reads 0x000, expected 0x301 30 cycles after the drops' $(WINDOW_DROPS_BAD_DIR)/run.log
	grep -qF 'ERROR case B: receive reset final: carrier 7 window 0 not detected' $(WINDOW_DROPS_BAD_DIR)/run.log
	# C: the drop is counted after the clears
	grep -qF 'ERROR case C: final: DROP_COUNT 3 reads 0x301, expected 0x000 at the end' $(WINDOW_DROPS_BAD_DIR)/run.log
	grep -qF 'ERROR case C: final: IRQ_STATUS reads 0x00108, expected 0x00100 at the end' $(WINDOW_DROPS_BAD_DIR)/run.log
	# D: two headers where one merged header is due
	grep -qF 'ERROR case D: final: carrier 5 drop headers [reason 3 count 1 window 0, reason 3 count 1 window 1], expected [reason 3 count 2 window 1]' \
	  $(WINDOW_DROPS_BAD_DIR)/run.log
