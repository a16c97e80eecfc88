# Murphi models of the port protocols, checked with rumur

RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16
THREADS = 4
TIME_LIMIT = 300
BUILD ?= ../build/formal

# runs that must find no error
PASS = swp_link swp_xbar_vls swp_xbar_blocks swp_rx_buffer swp_rx_buffer_nofifo swp_rx_buffer_link swp_arbiter

# runs with a seeded fault, which must stop on the named error
FAIL = swp_link_fault1 swp_link_fault2 \
       swp_xbar_vls_fault1 swp_xbar_vls_fault2 swp_xbar_blocks_fault1 swp_xbar_blocks_fault2 \
       swp_rx_buffer_fault1 swp_rx_buffer_fault2 swp_rx_buffer_fault3 \
       swp_arbiter_fault1 swp_arbiter_fault2

# model file and constant settings of each run
swp_link.source = swp_link
swp_xbar_vls.source = swp_xbar
swp_xbar_vls.settings = MAX_LENGTH=1 NUM_OVLS=2
swp_xbar_blocks.source = swp_xbar
swp_xbar_blocks.settings = MAX_LENGTH=2 NUM_OVLS=1
swp_rx_buffer.source = swp_rx_buffer
swp_rx_buffer_nofifo.source = swp_rx_buffer
swp_rx_buffer_nofifo.settings = READ_FIFO=false
swp_rx_buffer_link.source = swp_rx_buffer
swp_rx_buffer_link.settings = LINK_DROPS=true MAX_LENGTH=2 GRANT_DEPTH=2
swp_arbiter.source = swp_arbiter

swp_link_fault1.source = swp_link
swp_link_fault1.settings = FAULT=1
swp_link_fault1.expect = receive buffer overrun
swp_link_fault2.source = swp_link
swp_link_fault2.settings = FAULT=2
swp_link_fault2.expect = receive buffer overrun

swp_xbar_vls_fault1.source = swp_xbar
swp_xbar_vls_fault1.settings = MAX_LENGTH=1 NUM_OVLS=2 FAULT=1
swp_xbar_vls_fault1.expect = deadlock
swp_xbar_vls_fault2.source = swp_xbar
swp_xbar_vls_fault2.settings = MAX_LENGTH=1 NUM_OVLS=2 FAULT=2
swp_xbar_vls_fault2.expect = grant for a tag that is not waiting
swp_xbar_blocks_fault1.source = swp_xbar
swp_xbar_blocks_fault1.settings = MAX_LENGTH=2 NUM_OVLS=1 FAULT=1
swp_xbar_blocks_fault1.expect = deadlock
swp_xbar_blocks_fault2.source = swp_xbar
swp_xbar_blocks_fault2.settings = MAX_LENGTH=2 NUM_OVLS=1 FAULT=2
swp_xbar_blocks_fault2.expect = grant for a tag that is not waiting

swp_rx_buffer_fault1.source = swp_rx_buffer
swp_rx_buffer_fault1.settings = FAULT=1
swp_rx_buffer_fault1.expect = write over unread data
swp_rx_buffer_fault2.source = swp_rx_buffer
swp_rx_buffer_fault2.settings = FAULT=2
swp_rx_buffer_fault2.expect = first block later than the grant-to-data delay
swp_rx_buffer_fault3.source = swp_rx_buffer
swp_rx_buffer_fault3.settings = FAULT=3
swp_rx_buffer_fault3.expect = first block later than the grant-to-data delay

swp_arbiter_fault1.source = swp_arbiter
swp_arbiter_fault1.settings = FAULT=1
swp_arbiter_fault1.expect = credit never overdrawn
swp_arbiter_fault2.source = swp_arbiter
swp_arbiter_fault2.settings = FAULT=2
swp_arbiter_fault2.expect = a VL had a packet and credit but no grant was made

.PHONY: all pass fail clean
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

# one thread for the seeded faults, so that each run stops on the same shortest trace
$(FAIL:%=$(BUILD)/%.c): THREADS = 1

all: pass fail

pass: $(PASS:%=$(BUILD)/%.pass)

fail: $(FAIL:%=$(BUILD)/%.fail)

# each setting NAME=VALUE replaces the value of constant NAME
$(BUILD)/%.m: $$($$*.source).m
	mkdir -p $(BUILD)
	sed -e '' $(foreach setting,$($*.settings),-e 's/^  $(word 1,$(subst =, ,$(setting))) : .*;/  $(word 1,$(subst =, ,$(setting))) : $(word 2,$(subst =, ,$(setting)));/') $< > $@
	$(foreach setting,$($*.settings),grep -q '^  $(word 1,$(subst =, ,$(setting))) : $(word 2,$(subst =, ,$(setting)));' $@ &&) true

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "check $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h "states, .* rules fired" $(BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then sed -n '/error trace/,$$p' $(BUILD)/$*.log | tail -60; \
	  echo "$*: FAILED (exit $$status, 124 is the time limit)"; exit 1; fi
	@grep -q "No error found" $(BUILD)/$*.log
	@grep -Eq "^\s*[1-9][0-9]* states" $(BUILD)/$*.log
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.verifier
	@echo "seeded fault $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -h "states, .* rules fired" $(BUILD)/$*.log; \
	if [ $$status -ne 1 ] || ! grep -q "$($*.expect)" $(BUILD)/$*.log; then \
	  echo "$*: the seeded fault was not caught as \"$($*.expect)\" (exit $$status)"; exit 1; fi
	@echo "$*: caught as \"$($*.expect)\""
	@touch $@

clean:
	rm -rf $(BUILD)
