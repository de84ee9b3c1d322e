# the closed steering loop in the simulator, outside the sign-off command's
# bench, and its probe with the front end's sign reversed
BENCH_STEER_DIR := build/bench_steer
BENCH_STEER_SECONDS ?= 300
BENCH_STEER_THREADS ?= 3
BENCH_STEER_PLUSARGS ?=
bench_steer_files = $(CHECK_MODELS) $(call rtl_files,shc) tb/case_params.sv tb/lane_source.sv \
  tb/stream_monitor.sv tb/shc_tb.sv

.PHONY: bench-steer probe-steer-sign

# passes only on the bench's verdict line, so that a time-out or a crash fails
bench-steer:
	@rm -rf $(BENCH_STEER_DIR)
	@mkdir -p $(BENCH_STEER_DIR)
	@printf '%s\n' $(bench_steer_files) > $(BENCH_STEER_DIR)/bench.f
	@printf '%s\n' +test=steer_loop $(BENCH_STEER_PLUSARGS) +period_ns=8.695 > $(BENCH_STEER_DIR)/run.args
	@timeout $(BENCH_STEER_SECONDS) env SIM="$(SIM)" SIM_THREADS=$(BENCH_STEER_THREADS) \
	  $(CHECK_SIM) $(BENCH_STEER_DIR)/bench.f shc_tb $(BENCH_STEER_DIR)/run.log $(BENCH_STEER_DIR)/run.args; \
	  status=$$?; \
	  grep -E '^(STEER|MISMATCH|run |BENCH)' $(BENCH_STEER_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(BENCH_STEER_DIR)/run.log; then \
	    echo "bench-steer: FAIL (exit $$status, log in $(BENCH_STEER_DIR)/run.log)"; exit 1; fi

# a front end that lowers its frequency for a larger word must fail the loop's bounds
probe-steer-sign: dir = $(PROBES_DIR)/steer-sign
probe-steer-sign:
	@rm -rf $(dir)
	@$(EXPECT_FAIL) steer-sign '^MISMATCH .*(residual clock error|stream: slot tag [0-9]+ ended after)' $(dir)/run.log \
	  $(MAKE) --no-print-directory bench-steer BENCH_STEER_DIR=$(dir)/check BENCH_STEER_PLUSARGS=+steer_sign=-1

PROBES_CI += probe-steer-sign
