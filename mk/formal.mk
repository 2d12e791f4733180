# FORMAL PROOFS

FORMAL_OUT ?= build/formal
FORMAL_THREADS ?= 4

# HEAD TAG
# The queue that loads its head tag only at a pop, against the real queue,
# under the rules of tests/formal/head_tag/head_tag_env.sv, and the rules
# themselves on pims_pc. Each copy is made from the RTL by sed, and the
# target fails unless sed changed exactly the line meant.
HEAD_TAG_OUT := $(FORMAL_OUT)/head_tag
HEAD_TAG_SBY := tests/formal/head_tag/head_tag.sby
HEAD_TAG_TASKS := miter environment miter_cover environment_cover
HEAD_TAG_RENAME := s/^module pims_uop_queue /module pims_uop_queue_mutant /
HEAD_TAG_LINE := /storage_tag\[write_pointer\] <= push_tag;/,/head_tag <=/

.PHONY: head-tag-proof head-tag-proof-selftest

head-tag-proof:
	@mkdir -p $(HEAD_TAG_OUT)
	sed -e '$(HEAD_TAG_RENAME)' -e '$(HEAD_TAG_LINE)s/if (!head_valid || pop)/if (pop)/' \
	  rtl/pims_uop_queue.sv > $(HEAD_TAG_OUT)/pims_uop_queue_mutant.sv
	test "$$(diff rtl/pims_uop_queue.sv $(HEAD_TAG_OUT)/pims_uop_queue_mutant.sv | grep -c '^>')" = 2
	diff rtl/pims_uop_queue.sv $(HEAD_TAG_OUT)/pims_uop_queue_mutant.sv | grep -q '^>     if (pop) begin$$'
	HEAD_TAG_MUTANT=$(HEAD_TAG_OUT)/pims_uop_queue_mutant.sv HEAD_TAG_FRONTEND=rtl/pims_frontend.sv \
	  sby -f -j $(FORMAL_THREADS) --prefix $(HEAD_TAG_OUT)/proof $(HEAD_TAG_SBY) $(HEAD_TAG_TASKS) \
	  > $(HEAD_TAG_OUT)/sby.log 2>&1 || { grep -E 'summary|DONE|ERROR' $(HEAD_TAG_OUT)/sby.log; exit 1; }
	for task in $(HEAD_TAG_TASKS); do grep -q '^PASS ' $(HEAD_TAG_OUT)/proof_$$task/status || exit 1; done
	grep -q 'successful proof by k-induction' $(HEAD_TAG_OUT)/proof_miter/logfile.txt
	grep -q 'successful proof by k-induction' $(HEAD_TAG_OUT)/proof_environment/logfile.txt
	@echo "HEAD TAG PROOF PASS: the queue that loads its head tag only at a pop equals the RTL, and pims_pc keeps the rules"

# The proof must fail with a counterexample on a queue that keeps its head
# tag at a pop, which the bench kills, and on a front end whose tag follows
# the head of the pairing list. The bounded runs go on past the first failed
# invariant to show that the queue's wait output and the tag rule fail as well.
HEAD_TAG_BROKEN_TASKS := miter environment miter_bmc environment_bmc

head-tag-proof-selftest:
	@mkdir -p $(HEAD_TAG_OUT)/selftest
	sed -e '$(HEAD_TAG_RENAME)' -e '$(HEAD_TAG_LINE)s/if (!head_valid || pop)/if (!head_valid)/' \
	  rtl/pims_uop_queue.sv > $(HEAD_TAG_OUT)/selftest/pims_uop_queue_mutant.sv
	test "$$(diff rtl/pims_uop_queue.sv $(HEAD_TAG_OUT)/selftest/pims_uop_queue_mutant.sv | grep -c '^>')" = 2
	sed 's/decoded_data_tag <= pair_tail - 4.d1;/decoded_data_tag <= pair_head;/' \
	  rtl/pims_frontend.sv > $(HEAD_TAG_OUT)/selftest/pims_frontend.sv
	! cmp -s rtl/pims_frontend.sv $(HEAD_TAG_OUT)/selftest/pims_frontend.sv
	! HEAD_TAG_MUTANT=$(HEAD_TAG_OUT)/selftest/pims_uop_queue_mutant.sv \
	  HEAD_TAG_FRONTEND=$(HEAD_TAG_OUT)/selftest/pims_frontend.sv \
	  sby -f -j $(FORMAL_THREADS) --prefix $(HEAD_TAG_OUT)/selftest/proof $(HEAD_TAG_SBY) $(HEAD_TAG_BROKEN_TASKS) \
	  > $(HEAD_TAG_OUT)/selftest/sby.log 2>&1
	for task in $(HEAD_TAG_BROKEN_TASKS); do grep -q '^FAIL ' $(HEAD_TAG_OUT)/selftest/proof_$$task/status || exit 1; done
	grep -q 'returned FAIL for basecase' $(HEAD_TAG_OUT)/selftest/proof_miter/logfile.txt
	grep -q 'returned FAIL for basecase' $(HEAD_TAG_OUT)/selftest/proof_environment/logfile.txt
	grep -q 'failed assertion head_tag_miter.head_wait_equal' $(HEAD_TAG_OUT)/selftest/proof_miter_bmc/logfile.txt
	grep -q 'failed assertion head_tag_pc.*tag_rule_holds' $(HEAD_TAG_OUT)/selftest/proof_environment_bmc/logfile.txt
	@echo "HEAD TAG PROOF SELFTEST PASS: the queue that keeps its head tag at a pop and the front end whose tag follows the pairing head were rejected"
