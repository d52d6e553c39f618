MURPHI_HST_OUT := build/murphi/hst
MURPHI_HST_MODEL := formal/murphi/hst_lane.m
MURPHI_HST_CC := cc -O2 -mcx16
MURPHI_HST_TIMEOUT := 300

# each variant plants one bug and must end in an error trace
MURPHI_HST_BUGS := compare_bank forward_s5 drain
MURPHI_HST_BUG_compare_bank := s/^  COMPARE_BANK: true;/  COMPARE_BANK: false;/
MURPHI_HST_BUG_forward_s5 := s/^  FORWARD_S5: true;/  FORWARD_S5: false;/
MURPHI_HST_BUG_drain := s/^  DRAIN: 3;/  DRAIN: 2;/

.PHONY: murphi-hst murphi-hst-model murphi-hst-bugs

murphi-hst: murphi-hst-model murphi-hst-bugs

murphi-hst-model:
	mkdir -p $(MURPHI_HST_OUT)
	rumur --pack-state off $(MURPHI_HST_MODEL) -o $(MURPHI_HST_OUT)/hst_lane.c
	$(MURPHI_HST_CC) -o $(MURPHI_HST_OUT)/hst_lane $(MURPHI_HST_OUT)/hst_lane.c -lpthread
	timeout $(MURPHI_HST_TIMEOUT) $(MURPHI_HST_OUT)/hst_lane > $(MURPHI_HST_OUT)/hst_lane.log 2>&1 || \
		{ echo "murphi-hst: model failed or timed out, see $(MURPHI_HST_OUT)/hst_lane.log"; exit 1; }
	grep -q "No error found" $(MURPHI_HST_OUT)/hst_lane.log
	grep -E "states, .* rules fired" $(MURPHI_HST_OUT)/hst_lane.log | tail -1

murphi-hst-bugs:
	mkdir -p $(MURPHI_HST_OUT)
	@for bug in $(MURPHI_HST_BUGS); do \
		case $$bug in \
		compare_bank) edit='$(MURPHI_HST_BUG_compare_bank)' ;; \
		forward_s5) edit='$(MURPHI_HST_BUG_forward_s5)' ;; \
		drain) edit='$(MURPHI_HST_BUG_drain)' ;; \
		esac; \
		sed "$$edit" $(MURPHI_HST_MODEL) > $(MURPHI_HST_OUT)/bug_$$bug.m; \
		if cmp -s $(MURPHI_HST_MODEL) $(MURPHI_HST_OUT)/bug_$$bug.m; then \
			echo "murphi-hst: variant $$bug did not change the model"; exit 1; fi; \
		rumur -q $(MURPHI_HST_OUT)/bug_$$bug.m -o $(MURPHI_HST_OUT)/bug_$$bug.c || exit 1; \
		$(MURPHI_HST_CC) -o $(MURPHI_HST_OUT)/bug_$$bug $(MURPHI_HST_OUT)/bug_$$bug.c -lpthread || exit 1; \
		timeout $(MURPHI_HST_TIMEOUT) $(MURPHI_HST_OUT)/bug_$$bug > $(MURPHI_HST_OUT)/bug_$$bug.log 2>&1; \
		rc=$$?; \
		if [ $$rc -eq 0 ] || [ $$rc -eq 124 ] || ! grep -qE "Assertion failed|Invariant .* failed" $(MURPHI_HST_OUT)/bug_$$bug.log; then \
			echo "murphi-hst: variant $$bug was not caught (exit $$rc)"; exit 1; fi; \
		echo "murphi-hst: variant $$bug caught: $$(grep -m1 -E 'Assertion failed|Invariant .* failed' $(MURPHI_HST_OUT)/bug_$$bug.log | sed 's/^[[:space:]]*//')"; \
	done
