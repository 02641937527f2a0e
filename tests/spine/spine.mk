# Unit benches of the spine, the register file and the reset chains

SPINE_BENCH_CELLS := tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/INVx1_ASAP7_75t_R.sv \
	tb/cells/AO22x2_ASAP7_75t_R.sv tb/cells/HB1xp67_ASAP7_75t_R.sv

SPINE_BENCH_FILES_xbar_regfile_tb := tests/spine/xbar_regfile_tb.sv rtl/xbar_regfile.sv

SPINE_BENCH_FILES_xbar_clock_reset_tb := tests/spine/xbar_clock_reset_tb.sv rtl/xbar_clock_reset.sv \
	rtl/xbar_regfile.sv rtl/xbar_reset_sync.sv rtl/xbar_reset_flop.sv rtl/xbar_test_mux.sv \
	rtl/xbar_clock_delay.sv $(SPINE_BENCH_CELLS)

SPINE_BENCH_FILES_xbar_spine_tb := tests/spine/xbar_spine_tb.sv rtl/xbar_spine.sv rtl/xbar_scheduler.sv rtl/xbar_assertion_guard.sv \
	rtl/xbar_clock_gate.sv $(SPINE_BENCH_CELLS)

SPINE_BENCHES := xbar_regfile_tb xbar_clock_reset_tb xbar_spine_tb

# Each bench in the simulator, the spine also with every clock gate held open, then in Verilator
# from a random start. Verilator 5.046 splits the register file bench's long initial block into
# several C++ functions and leaves a fork's join variable behind in another one, which does not
# compile, so its function splitting is turned off.
.PHONY: test-spine
test-spine:
	$(foreach bench,$(SPINE_BENCHES),$(MAKE) sim SIM_TOP=$(bench) SIM_FILES="$(SPINE_BENCH_FILES_$(bench))" &&) true
	$(MAKE) sim SIM_TOP=xbar_spine_tb SIM_FILES="$(SPINE_BENCH_FILES_xbar_spine_tb)" SIM_ARGS=+gates_open
	mkdir -p build/spine/verilator
	$(foreach bench,$(SPINE_BENCHES), \
		verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 -j $(THREADS) \
			--top-module $(bench) --Mdir build/spine/verilator/$(bench) -o sim \
			$(SPINE_BENCH_FILES_$(bench)) >/dev/null && \
		build/spine/verilator/$(bench)/sim +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
			| tee build/spine/verilator/$(bench).log | grep -q '^BENCH PASS' &&) true
