BUILD ?= ../../build/murphi
CC_FLAGS := -O2 -mcx16 -std=c11
THREADS ?= 15

.PHONY: all host_link host_link_list1 sdram_pipe sdram_pipe_aux sdram_pipe_peer

all: host_link host_link_list1 sdram_pipe sdram_pipe_aux sdram_pipe_peer

$(BUILD):
	mkdir -p $@

# each run must end with "No error found"; rumur's exit status alone is not trusted
host_link: | $(BUILD)
	rumur --threads $(THREADS) host_link.m --output $(BUILD)/host_link.c
	cc $(CC_FLAGS) -o $(BUILD)/host_link $(BUILD)/host_link.c -lpthread
	timeout 300 $(BUILD)/host_link | tee $(BUILD)/host_link.log
	grep -q "No error found" $(BUILD)/host_link.log

host_link_list1: | $(BUILD)
	sed 's/^  LIST: 0;/  LIST: 1;/' host_link.m > $(BUILD)/host_link_list1.m
	rumur --threads $(THREADS) $(BUILD)/host_link_list1.m --output $(BUILD)/host_link_list1.c
	cc $(CC_FLAGS) -o $(BUILD)/host_link_list1 $(BUILD)/host_link_list1.c -lpthread
	timeout 300 $(BUILD)/host_link_list1 | tee $(BUILD)/host_link_list1.log
	grep -q "No error found" $(BUILD)/host_link_list1.log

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
