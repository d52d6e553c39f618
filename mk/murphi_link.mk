MURPHI_LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MURPHI_LINK_BUILD := $(MURPHI_LINK_ROOT)/build/murphi/link
MURPHI_LINK_MODEL := $(MURPHI_LINK_ROOT)/formal/murphi/link.m
MURPHI_LINK_FLAGS := --deadlock-detection stuck

.PHONY: murphi-link murphi-link-planted

# a run that stops early, for any reason, has no "No error found" line and fails
murphi-link:
	mkdir -p $(MURPHI_LINK_BUILD)
	rumur $(MURPHI_LINK_FLAGS) --output $(MURPHI_LINK_BUILD)/link.c $(MURPHI_LINK_MODEL)
	cc -O2 -mcx16 -o $(MURPHI_LINK_BUILD)/link $(MURPHI_LINK_BUILD)/link.c -lpthread
	timeout 300 $(MURPHI_LINK_BUILD)/link >$(MURPHI_LINK_BUILD)/link.log 2>&1; status=$$?; \
		grep -v "liveness constraints proved\|states explored" $(MURPHI_LINK_BUILD)/link.log | tail -20; \
		test $$status -eq 0 && grep -q "No error found" $(MURPHI_LINK_BUILD)/link.log

# each planted fault must be caught with its own message
murphi-link-planted:
	mkdir -p $(MURPHI_LINK_BUILD)
	set -e; for fault in 1:"acknowledged a frame that the host never received" \
		2:"frame delivered twice or out of order" \
		3:"slot acknowledged in a state that does not expect it" \
		4:"NAK outside the window"; do \
		number=$${fault%%:*}; message=$${fault#*:}; \
		if [ $$number = 2 ]; then \
			sed 's/^  SEND_WINDOW: WINDOW;/  SEND_WINDOW: SEQ_MOD;/' $(MURPHI_LINK_MODEL) >$(MURPHI_LINK_BUILD)/planted$$number.m; \
		else \
			sed "s/^  PLANTED_BUG: 0;/  PLANTED_BUG: $$number;/" $(MURPHI_LINK_MODEL) >$(MURPHI_LINK_BUILD)/planted$$number.m; \
		fi; \
		cmp -s $(MURPHI_LINK_MODEL) $(MURPHI_LINK_BUILD)/planted$$number.m && exit 1; \
		rumur $(MURPHI_LINK_FLAGS) --output $(MURPHI_LINK_BUILD)/planted$$number.c $(MURPHI_LINK_BUILD)/planted$$number.m; \
		cc -O2 -mcx16 -o $(MURPHI_LINK_BUILD)/planted$$number $(MURPHI_LINK_BUILD)/planted$$number.c -lpthread; \
		if timeout 300 $(MURPHI_LINK_BUILD)/planted$$number >$(MURPHI_LINK_BUILD)/planted$$number.log 2>&1; then \
			echo "planted fault $$number not caught"; exit 1; fi; \
		grep -q "$$message" $(MURPHI_LINK_BUILD)/planted$$number.log || { echo "planted fault $$number: wrong error"; exit 1; }; \
		echo "planted fault $$number caught: $$message"; \
	done
