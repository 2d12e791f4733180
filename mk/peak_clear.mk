# PEAK CLEAR PROOFS

PEAK_CLEAR_OUT := $(FORMAL_OUT)/peak_clear
PEAK_CLEAR_SBY := tests/formal/peak_clear/peak_clear.sby
PEAK_CLEAR_TASKS := queue queue_cover pc pc_cover
PEAK_CLEAR_THREADS ?= 4
PEAK_CLEAR_RENAME := s/^module pims_uop_queue /module pims_uop_queue_frozen /
PEAK_CLEAR_STRIP := s/if (peak_clear || count > peak) begin/if (count > peak) begin/
PEAK_CLEAR_LINE := /if (peak_clear || count > peak) begin/,/end/

# The queue against its copy without the clear, made by sed, and the clear's
# extra root edge on pims_pc.
PEAK_CLEAR_RUN = PEAK_CLEAR_FROZEN=$(PEAK_CLEAR_OUT)/pims_uop_queue_frozen.sv PEAK_CLEAR_SRC=$(CURDIR) \
  sby -f -j $(PEAK_CLEAR_THREADS) --prefix

.PHONY: peak-clear-proof peak-clear-proof-selftest

peak-clear-proof:
	@mkdir -p $(PEAK_CLEAR_OUT)
	sed -e '$(PEAK_CLEAR_RENAME)' -e '$(PEAK_CLEAR_STRIP)' rtl/pims_uop_queue.sv > $(PEAK_CLEAR_OUT)/pims_uop_queue_frozen.sv
	test "$$(diff rtl/pims_uop_queue.sv $(PEAK_CLEAR_OUT)/pims_uop_queue_frozen.sv | grep -c '^>')" = 2
	PEAK_CLEAR_QUEUE=rtl/pims_uop_queue.sv PEAK_CLEAR_PC=rtl/pims_pc.sv \
	  $(PEAK_CLEAR_RUN) $(PEAK_CLEAR_OUT)/proof $(PEAK_CLEAR_SBY) $(PEAK_CLEAR_TASKS) \
	  > $(PEAK_CLEAR_OUT)/sby.log 2>&1 || { grep -E 'summary|DONE|ERROR' $(PEAK_CLEAR_OUT)/sby.log; exit 1; }
	for task in $(PEAK_CLEAR_TASKS); do grep -q '^PASS ' $(PEAK_CLEAR_OUT)/proof_$$task/status || exit 1; done
	grep -q 'successful proof by k-induction' $(PEAK_CLEAR_OUT)/proof_queue/logfile.txt
	grep -q 'successful proof by k-induction' $(PEAK_CLEAR_OUT)/proof_pc/logfile.txt
	@echo "PEAK CLEAR PROOF PASS: the queue loads the occupancy at a clear and equals its copy without the clear otherwise, and the clear's extra root edge holds every control register"

# Three broken queues must end in a counterexample on clear_loads_count: the
# peak restarting at zero, the clear ignored unless the count exceeds the
# peak, and the clear loading the count after the edge. Two broken channels
# must fail at the extra edge: a root enable without the clear, and the clear
# taken by the queue as a push.
PEAK_CLEAR_SELFTEST := $(PEAK_CLEAR_OUT)/selftest
PEAK_CLEAR_ZERO := $(PEAK_CLEAR_LINE)s/peak <= count;/peak <= count \& {5{~peak_clear}};/
PEAK_CLEAR_IGNORED := s/if (peak_clear || count > peak) begin/if (count > peak) begin/
PEAK_CLEAR_NEXT := $(PEAK_CLEAR_LINE)s/peak <= count;/peak <= peak_clear ? count_next : count;/
PEAK_CLEAR_GATE := /assign root_enable = /s/ | peak_clear | ~rst_n;/ | ~rst_n;/
PEAK_CLEAR_PUSH := s/^    \.push       (decoded_valid),$$/    .push       (decoded_valid | peak_clear),/

peak-clear-proof-selftest:
	@mkdir -p $(PEAK_CLEAR_SELFTEST)
	sed -e '$(PEAK_CLEAR_RENAME)' -e '$(PEAK_CLEAR_STRIP)' rtl/pims_uop_queue.sv > $(PEAK_CLEAR_OUT)/pims_uop_queue_frozen.sv
	sed '$(PEAK_CLEAR_ZERO)' rtl/pims_uop_queue.sv > $(PEAK_CLEAR_SELFTEST)/queue_zero.sv
	sed '$(PEAK_CLEAR_IGNORED)' rtl/pims_uop_queue.sv > $(PEAK_CLEAR_SELFTEST)/queue_ignored.sv
	sed '$(PEAK_CLEAR_NEXT)' rtl/pims_uop_queue.sv > $(PEAK_CLEAR_SELFTEST)/queue_next.sv
	sed '$(PEAK_CLEAR_GATE)' rtl/pims_pc.sv > $(PEAK_CLEAR_SELFTEST)/pc_gate.sv
	sed '$(PEAK_CLEAR_PUSH)' rtl/pims_pc.sv > $(PEAK_CLEAR_SELFTEST)/pc_push.sv
	for copy in queue_zero queue_ignored queue_next; do \
	  test "$$(diff rtl/pims_uop_queue.sv $(PEAK_CLEAR_SELFTEST)/$$copy.sv | grep -c '^>')" = 1 || exit 1; done
	for copy in pc_gate pc_push; do \
	  test "$$(diff rtl/pims_pc.sv $(PEAK_CLEAR_SELFTEST)/$$copy.sv | grep -c '^>')" = 1 || exit 1; done
	for copy in queue_zero queue_ignored queue_next; do \
	  ! PEAK_CLEAR_QUEUE=$(PEAK_CLEAR_SELFTEST)/$$copy.sv \
	    $(PEAK_CLEAR_RUN) $(PEAK_CLEAR_SELFTEST)/$$copy $(PEAK_CLEAR_SBY) queue queue_bmc \
	    > $(PEAK_CLEAR_SELFTEST)/$$copy.log 2>&1 || exit 1; \
	  grep -q '^FAIL ' $(PEAK_CLEAR_SELFTEST)/$${copy}_queue/status || exit 1; \
	  grep -q 'returned FAIL for basecase' $(PEAK_CLEAR_SELFTEST)/$${copy}_queue/logfile.txt || exit 1; \
	  grep -q 'failed assertion peak_clear_queue.clear_loads_count ' $(PEAK_CLEAR_SELFTEST)/$${copy}_queue_bmc/logfile.txt || exit 1; \
	done
	for copy in pc_gate pc_push; do \
	  ! PEAK_CLEAR_QUEUE=rtl/pims_uop_queue.sv PEAK_CLEAR_PC=$(PEAK_CLEAR_SELFTEST)/$$copy.sv \
	    $(PEAK_CLEAR_RUN) $(PEAK_CLEAR_SELFTEST)/$$copy $(PEAK_CLEAR_SBY) pc pc_bmc \
	    > $(PEAK_CLEAR_SELFTEST)/$$copy.log 2>&1 || exit 1; \
	  grep -q '^FAIL ' $(PEAK_CLEAR_SELFTEST)/$${copy}_pc/status || exit 1; \
	  grep -q 'returned FAIL for basecase' $(PEAK_CLEAR_SELFTEST)/$${copy}_pc/logfile.txt || exit 1; \
	done
	grep -q 'failed assertion peak_clear_pc.clear_opens_root_gate ' $(PEAK_CLEAR_SELFTEST)/pc_gate_pc_bmc/logfile.txt
	grep -q 'failed assertion peak_clear_pc.queue_holds ' $(PEAK_CLEAR_SELFTEST)/pc_push_pc_bmc/logfile.txt
	@echo "PEAK CLEAR PROOF SELFTEST PASS: the queues whose clear restarts at zero, acts only above the peak or loads the next count, and the channels whose clear misses the root gate or pushes, were rejected"
