BUILD ?= ../../build/murphi
CC_FLAGS := -O2 -mcx16 -std=c11
THREADS ?= 15

.PHONY: all host_link host_link_faults host_link_restart host_link_no_wait host_link_no_nonce
.PHONY: host_link_list1 sdram_pipe sdram_pipe_aux sdram_pipe_peer sdram_pipe_reinit_drop
.PHONY: host_link_top1 host_link_top1_faults host_link_top1_timeout
.PHONY: host_link_open_handover host_link_drop_handovers host_link_void_free host_link_deep_pipe
.PHONY: host_link_release host_link_release_last_mask

all: host_link host_link_faults host_link_restart host_link_no_wait host_link_no_nonce \
     host_link_list1 host_link_top1 host_link_top1_faults host_link_top1_timeout \
     host_link_open_handover host_link_drop_handovers host_link_void_free host_link_deep_pipe \
     host_link_release host_link_release_last_mask sdram_pipe sdram_pipe_aux sdram_pipe_peer \
     sdram_pipe_reinit_drop

$(BUILD):
	mkdir -p $@

# list 0, both buffers. all link faults together run past the time-out, so the
# host's restart inside a batch frame is checked without the transmit timeout.
# each run must end with "No error found"; rumur's exit status alone is not trusted.
LIST0_TIMEOUT ?= 300

define decide
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(LIST0_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log; status=$$?; \
	tail -n 4 $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then printf "\n$@: no result within $(LIST0_TIMEOUT) s\n"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$@.log
endef

host_link: | $(BUILD)
	sed 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 0;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  LINK_FAULTS: 0;' $(BUILD)/$@.m
	$(decide)

host_link_faults: | $(BUILD)
	sed 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 2;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  LINK_FAULTS: 2;' $(BUILD)/$@.m
	$(decide)

host_link_restart: | $(BUILD)
	sed 's/^  TX_TIMEOUT: 1;/  TX_TIMEOUT: 0;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  TX_TIMEOUT: 0;' $(BUILD)/$@.m
	$(decide)

# the cut list 0 must still fail on a host that talks inside a cut frame and
# on a session answer without its nonce
host_link_no_wait: | $(BUILD)
	sed -e 's/^  TX_TIMEOUT: 1;/  TX_TIMEOUT: 0;/' \
	    -e 's/^  HOST_WAITS_AFTER_RESTART: 1;/  HOST_WAITS_AFTER_RESTART: 0;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  HOST_WAITS_AFTER_RESTART: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! timeout $(LIST0_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log
	grep "a frame was read as payload of another" $(BUILD)/$@.log

host_link_no_nonce: | $(BUILD)
	sed -e 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 2;/' -e 's/^  SESSION_NONCE: 1;/  SESSION_NONCE: 0;/' \
	    -e 's/^  HOST_TIMEOUT_DRAINS: 1;/  HOST_TIMEOUT_DRAINS: 0;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  SESSION_NONCE: 0;' $(BUILD)/$@.m
	grep -q '^  HOST_TIMEOUT_DRAINS: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! timeout $(LIST0_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log
	grep "an old SESSION_ACK opened the session" $(BUILD)/$@.log

host_link_list1: | $(BUILD)
	sed 's/^  LIST: 0;/  LIST: 1;/' host_link.m > $(BUILD)/host_link_list1.m
	rumur --threads $(THREADS) $(BUILD)/host_link_list1.m --output $(BUILD)/host_link_list1.c
	cc $(CC_FLAGS) -o $(BUILD)/host_link_list1 $(BUILD)/host_link_list1.c -lpthread
	timeout 300 $(BUILD)/host_link_list1 | tee $(BUILD)/host_link_list1.log
	grep -q "No error found" $(BUILD)/host_link_list1.log

# list 2, the top-1 join. each configuration must decide within the time-out.
TOP1_TIMEOUT ?= 300
TOP1 := -e 's/^  LIST: 0;/  LIST: 2;/'

host_link_top1: | $(BUILD)
	sed $(TOP1) -e 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 0;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  LIST: 2;' $(BUILD)/$@.m
	grep -q '^  LINK_FAULTS: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TOP1_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log; status=$$?; \
	tail -n 4 $(BUILD)/$@.log; \
	[ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$@.log

host_link_top1_faults: | $(BUILD)
	sed $(TOP1) -e 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 1;/' -e 's/^  USB_RESET: 1;/  USB_RESET: 0;/' \
	    host_link.m > $(BUILD)/$@.m
	grep -q '^  LIST: 2;' $(BUILD)/$@.m
	grep -q '^  USB_RESET: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TOP1_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log; status=$$?; \
	tail -n 4 $(BUILD)/$@.log; \
	[ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$@.log

host_link_top1_timeout: | $(BUILD)
	sed $(TOP1) -e 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 2;/' -e 's/^  USB_RESET: 1;/  USB_RESET: 0;/' \
	    host_link.m > $(BUILD)/$@.m
	grep -q '^  LIST: 2;' $(BUILD)/$@.m
	grep -q '^  USB_RESET: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TOP1_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log; status=$$?; \
	tail -n 4 $(BUILD)/$@.log; \
	[ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$@.log

# the broken merges of list 2 must fail, each with its own message
host_link_open_handover: | $(BUILD)
	sed $(TOP1) -e 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 0;/' \
	    -e 's/^  OPEN_HANDOVER_DISCARDED: 1;/  OPEN_HANDOVER_DISCARDED: 0;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  LIST: 2;' $(BUILD)/$@.m
	grep -q '^  OPEN_HANDOVER_DISCARDED: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! timeout $(TOP1_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log
	grep "a handover entered a free entry" $(BUILD)/$@.log

host_link_drop_handovers: | $(BUILD)
	sed $(TOP1) -e 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 0;/' \
	    -e 's/^  HANDOVERS_WHILE_DROPPING: 1;/  HANDOVERS_WHILE_DROPPING: 0;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  LIST: 2;' $(BUILD)/$@.m
	grep -q '^  HANDOVERS_WHILE_DROPPING: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! timeout $(TOP1_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log
	grep 'liveness property "a running list ends or halts" violated' $(BUILD)/$@.log

host_link_void_free: | $(BUILD)
	sed $(TOP1) -e 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 0;/' \
	    -e 's/^  ABORT_VOIDS_TOP1_FREE: 1;/  ABORT_VOIDS_TOP1_FREE: 0;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  LIST: 2;' $(BUILD)/$@.m
	grep -q '^  ABORT_VOIDS_TOP1_FREE: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! timeout $(TOP1_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log
	grep "top1_free with no entry in flight" $(BUILD)/$@.log

host_link_deep_pipe: | $(BUILD)
	sed $(TOP1) -e 's/^  LINK_FAULTS: 3;/  LINK_FAULTS: 0;/' \
	    -e 's/^  PIPE_DEPTH: 1;/  PIPE_DEPTH: 2;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  LIST: 2;' $(BUILD)/$@.m
	grep -q '^  PIPE_DEPTH: 2;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! timeout $(TOP1_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log
	grep "a handover entered a free entry" $(BUILD)/$@.log

# list 3, a batch shared across masks and refilled. the release on the last-use job's mask alone
# must fail.
RELEASE_TIMEOUT ?= 300
RELEASE := -e 's/^  LIST: 0;/  LIST: 3;/'

host_link_release: | $(BUILD)
	sed $(RELEASE) host_link.m > $(BUILD)/$@.m
	grep -q '^  LIST: 3;' $(BUILD)/$@.m
	grep -q '^  GATHERED_RELEASE: 1;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(RELEASE_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log; status=$$?; \
	tail -n 4 $(BUILD)/$@.log; \
	[ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$@.log

host_link_release_last_mask: | $(BUILD)
	sed $(RELEASE) -e 's/^  GATHERED_RELEASE: 1;/  GATHERED_RELEASE: 0;/' host_link.m > $(BUILD)/$@.m
	grep -q '^  LIST: 3;' $(BUILD)/$@.m
	grep -q '^  GATHERED_RELEASE: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! timeout $(RELEASE_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log
	grep "a queued MATVEC finds its batch in place" $(BUILD)/$@.log

# a time-out, an error or a liveness property left unproved fails the run
SDRAM_TIMEOUT ?= 300

sdram_pipe: | $(BUILD)
	rumur --threads $(THREADS) sdram_pipe.m --output $(BUILD)/sdram_pipe.c
	cc $(CC_FLAGS) -o $(BUILD)/sdram_pipe $(BUILD)/sdram_pipe.c -lpthread
	timeout $(SDRAM_TIMEOUT) $(BUILD)/sdram_pipe > $(BUILD)/sdram_pipe.log; status=$$?; \
	tail -n 12 $(BUILD)/sdram_pipe.log; \
	if [ $$status -eq 124 ]; then printf "\nsdram_pipe: no result within $(SDRAM_TIMEOUT) s\n"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/sdram_pipe.log

sdram_pipe_aux: | $(BUILD)
	sed 's/^  RUN: 0;/  RUN: 1;/' sdram_pipe.m > $(BUILD)/sdram_pipe_aux.m
	grep -q '^  RUN: 1;' $(BUILD)/sdram_pipe_aux.m
	rumur --threads $(THREADS) $(BUILD)/sdram_pipe_aux.m --output $(BUILD)/sdram_pipe_aux.c
	cc $(CC_FLAGS) -o $(BUILD)/sdram_pipe_aux $(BUILD)/sdram_pipe_aux.c -lpthread
	timeout $(SDRAM_TIMEOUT) $(BUILD)/sdram_pipe_aux > $(BUILD)/sdram_pipe_aux.log; status=$$?; \
	tail -n 12 $(BUILD)/sdram_pipe_aux.log; \
	if [ $$status -eq 124 ]; then printf "\nsdram_pipe_aux: no result within $(SDRAM_TIMEOUT) s\n"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/sdram_pipe_aux.log

sdram_pipe_peer: | $(BUILD)
	sed 's/^  RUN: 0;/  RUN: 2;/' sdram_pipe.m > $(BUILD)/sdram_pipe_peer.m
	grep -q '^  RUN: 2;' $(BUILD)/sdram_pipe_peer.m
	rumur --threads $(THREADS) $(BUILD)/sdram_pipe_peer.m --output $(BUILD)/sdram_pipe_peer.c
	cc $(CC_FLAGS) -o $(BUILD)/sdram_pipe_peer $(BUILD)/sdram_pipe_peer.c -lpthread
	timeout $(SDRAM_TIMEOUT) $(BUILD)/sdram_pipe_peer > $(BUILD)/sdram_pipe_peer.log; status=$$?; \
	tail -n 12 $(BUILD)/sdram_pipe_peer.log; \
	if [ $$status -eq 124 ]; then printf "\nsdram_pipe_peer: no result within $(SDRAM_TIMEOUT) s\n"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/sdram_pipe_peer.log

# run 2 with the aux command dropped on a reinit must fail
sdram_pipe_reinit_drop: | $(BUILD)
	sed -e 's/^  RUN: 0;/  RUN: 2;/' -e 's/^  REINIT_KEEPS_AUX: 1;/  REINIT_KEEPS_AUX: 0;/' sdram_pipe.m > $(BUILD)/$@.m
	grep -q '^  RUN: 2;' $(BUILD)/$@.m
	grep -q '^  REINIT_KEEPS_AUX: 0;' $(BUILD)/$@.m
	rumur --threads $(THREADS) $(BUILD)/$@.m --output $(BUILD)/$@.c
	cc $(CC_FLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! timeout $(SDRAM_TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log
	grep 'invariant "aux command lost" failed' $(BUILD)/$@.log
