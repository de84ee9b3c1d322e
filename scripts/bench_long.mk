# runs too long for the sign-off bench, in the simulator from unknown values
BENCH_LONG_DIR := build/bench_long
BENCH_LONG_RUNS := join_long
BENCH_LONG_SECONDS := 300
# lines a lane file may hold, against 262,144 in the sign-off bench
BENCH_LONG_LINES := 2097152

bench_long = env SIM="$(SIM)" $(PYTHON) scripts/bench_long.py --simulator $(CHECK_SIM) --models "$(CHECK_MODELS)" \
  --lines $(BENCH_LONG_LINES)

.PHONY: bench-long probe-bench-long-discard probe-bench-long-timeout

bench-long:
	@$(bench_long) --out $(BENCH_LONG_DIR) --seconds $(BENCH_LONG_SECONDS) $(BENCH_LONG_RUNS)

# The aligner no longer discards the buffer of an inactive branch, so that lane 1 of join_long keeps
# its first slots and offers a stale head at the join. The second probe gives the run too little time.
PROBES_LONG := probe-bench-long-discard probe-bench-long-timeout

probe-bench-long-discard: dir = $(PROBES_DIR)/bench-long-discard
probe-bench-long-discard:
	@rm -rf $(dir)
	@$(PROBE_EDIT) rtl/top/aligner.sv $(dir)/aligner.sv \
	  '\n[ \t]*\|\| \(!member\[b\] && !held\[b\] && nonempty\[b\]\)' '' > /dev/null
	@$(PROBE_EDIT) design.json $(dir)/design.json '"rtl/top/aligner\.sv"' '"$(dir)/aligner.sv"' > /dev/null
	@$(EXPECT_FAIL) bench-long-discard '^join_long: FAIL, BENCH FAIL' $(dir)/run.log \
	  $(bench_long) --design $(dir)/design.json --out $(dir)/check --seconds $(BENCH_LONG_SECONDS) join_long

probe-bench-long-timeout: dir = $(PROBES_DIR)/bench-long-timeout
probe-bench-long-timeout:
	@rm -rf $(dir)
	@$(EXPECT_FAIL) bench-long-timeout '^join_long: FAIL, time-out after 5 s' $(dir)/run.log \
	  $(bench_long) --out $(dir)/check --seconds 5 join_long
