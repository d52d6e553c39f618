MURPHI_LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MURPHI_LINK_BUILD := $(MURPHI_LINK_ROOT)/build/murphi/link
MURPHI_LINK_MODEL := $(MURPHI_LINK_ROOT)/formal/murphi/link.m
MURPHI_LINK_FLAGS := --deadlock-detection stuck --threads 4

# second configuration: two slots with batches begun at the core, three lines a batch, a line share
# of two frames, no egress failure
MURPHI_LINK_TWO := -e 's/^  SLOTS: 1;/  SLOTS: 2;/' -e 's/^  LINES: 1;/  LINES: 3;/' -e 's/^  FRAMES: 6;/  FRAMES: 10;/' \
	-e 's/^  LINE_PLACES: 1;/  LINE_PLACES: 2;/' -e 's/^  DIRECT: 0;/  DIRECT: 1;/' -e 's/^  FAILURES: 1;/  FAILURES: 0;/'

# third configuration: two tx resets after power-on, one slot with batches begun at the core, no egress
# failure, and a status pair that holds a message behind the one being sent
MURPHI_LINK_THREE := -e 's/^  DIRECT: 0;/  DIRECT: 1;/' -e 's/^  FAILURES: 1;/  FAILURES: 0;/' \
	-e 's/^  RESETS: 0;/  RESETS: 2;/' -e 's/^  REPLIES: 1;/  REPLIES: 2;/'

.PHONY: murphi-link murphi-link-planted

# a run that stops early, for any reason, has no "No error found" line and fails
murphi-link:
	mkdir -p $(MURPHI_LINK_BUILD)
	sed $(MURPHI_LINK_TWO) $(MURPHI_LINK_MODEL) >$(MURPHI_LINK_BUILD)/link_two.m
	sed $(MURPHI_LINK_THREE) $(MURPHI_LINK_MODEL) >$(MURPHI_LINK_BUILD)/link_three.m
	! cmp -s $(MURPHI_LINK_MODEL) $(MURPHI_LINK_BUILD)/link_two.m
	! cmp -s $(MURPHI_LINK_MODEL) $(MURPHI_LINK_BUILD)/link_three.m
	set -e; for model in $(MURPHI_LINK_MODEL) $(MURPHI_LINK_BUILD)/link_two.m $(MURPHI_LINK_BUILD)/link_three.m; do \
		name=$$(basename $$model .m); \
		rumur $(MURPHI_LINK_FLAGS) --output $(MURPHI_LINK_BUILD)/$$name.c $$model; \
		cc -O2 -mcx16 -o $(MURPHI_LINK_BUILD)/$$name $(MURPHI_LINK_BUILD)/$$name.c -lpthread; \
		status=0; timeout 300 $(MURPHI_LINK_BUILD)/$$name >$(MURPHI_LINK_BUILD)/$$name.log 2>&1 || status=$$?; \
		echo "$$name:"; grep -v "liveness constraints proved\|states explored" $(MURPHI_LINK_BUILD)/$$name.log | tail -20; \
		test $$status -eq 0 && grep -q "No error found" $(MURPHI_LINK_BUILD)/$$name.log; \
	done

# each planted fault must be caught with the message given for it, faults 2 and 5 to 9 in the second
# configuration and 10 to 12 in the third
# two batches never have more than three frames outstanding, so fault 2 also shrinks the sequence space to three.
# Fault 5 fills the window of five, which a receiver that takes a frame as ahead only within half the
# sequence space misreads with six numbers, so its copy has twice the window.
murphi-link-planted:
	mkdir -p $(MURPHI_LINK_BUILD)
	set -e; for fault in 1:"acknowledged a frame that the host never received" \
		2:"a probe that the receiver takes without a NAK leaves no earlier frame missing" \
		3:"slot acknowledged in a state that does not expect it" \
		4:"NAK outside the window" \
		5:"a table frame never waits for the acknowledgement of line or status frames" \
		6:"status frames never hold more than their places" \
		7:"the timer never resends more than one frame ahead of a table" \
		8:"every unacknowledged sequence number holds a frame that was sent" \
		9:"a probe that the receiver takes without a NAK leaves no earlier frame missing" \
		10:"ACK outside the window" \
		11:"ACK outside the window" \
		12:"ACK outside the window"; do \
		number=$${fault%%:*}; message=$${fault#*:}; \
		if [ $$number = 2 ]; then \
			sed $(MURPHI_LINK_TWO) -e 's/^  SEQ_MOD: WINDOW + 1;/  SEQ_MOD: 3;/' -e 's/^  SEND_WINDOW: WINDOW;/  SEND_WINDOW: SEQ_MOD;/' \
				$(MURPHI_LINK_MODEL) >$(MURPHI_LINK_BUILD)/planted$$number.m; \
		elif [ $$number = 5 ]; then \
			sed $(MURPHI_LINK_TWO) -e "s/^  PLANTED_BUG: 0;/  PLANTED_BUG: $$number;/" -e 's/^  SEQ_MOD: WINDOW + 1;/  SEQ_MOD: 2 * WINDOW;/' \
				$(MURPHI_LINK_MODEL) >$(MURPHI_LINK_BUILD)/planted$$number.m; \
		elif [ $$number -ge 10 ]; then \
			sed $(MURPHI_LINK_THREE) -e "s/^  PLANTED_BUG: 0;/  PLANTED_BUG: $$number;/" $(MURPHI_LINK_MODEL) >$(MURPHI_LINK_BUILD)/planted$$number.m; \
		elif [ $$number -ge 6 ]; then \
			sed $(MURPHI_LINK_TWO) -e "s/^  PLANTED_BUG: 0;/  PLANTED_BUG: $$number;/" $(MURPHI_LINK_MODEL) >$(MURPHI_LINK_BUILD)/planted$$number.m; \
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
