BUILD := $(abspath $(CURDIR)/../build/formal)
RUMUR := rumur
THREADS := 4
CC := cc
CFLAGS := -O2 -mcx16
SBY := sby

# MODELS
# The two halves of the pipeline model share no state, so each is checked
# in a run of its own to avoid checking their product.
MODELS := link_messages retry_receive retry_transmit

link_messages.source := link_messages.m
retry_receive.source := retry_pipeline.m
retry_receive.edits := TRANSMIT_SIDE=false
retry_transmit.source := retry_pipeline.m
retry_transmit.edits := RECEIVE_SIDE=false

# SBY PROOFS
# Each is a task of an sby file, run from this folder in a work folder of its
# own. An undecided proof (UNKNOWN) fails like a counterexample.
PROOFS := ingress_bound ingress_cover

ingress_bound.sby := ingress_bound.sby
ingress_bound.task := prove
ingress_cover.sby := ingress_bound.sby
ingress_cover.task := cover

SBY_SOURCES := ingress_bound.sv ../rtl/u3a_rx_path.sv ../rtl/u3a_pkg.sv

# VARIANTS EXPECTED TO FAIL
VARIANTS := spec_duplicate no_window early_verdict reset_alone lost_lcrd \
            refuse_oversize forward_oversize keep_oversize_credit copy_returns_credit \
            queue_every_answer hub_restarts_first \
            bypass_ignores_list lrty_overtakes withdraw_beat early_unit_return \
            free_before_read resend_frees read_before_write free_last_unit \
            verdict_at_header no_fit

spec_duplicate.source := link_messages.m
spec_duplicate.edits := DUPLICATE_GOOD=false
spec_duplicate.expect := liveness property "link returns to rest" violated

no_window.source := link_messages.m
no_window.edits := WINDOW_LIMIT=false
no_window.expect := answer queue overflow

early_verdict.source := link_messages.m
early_verdict.edits := VERDICT_WAITS=false
early_verdict.expect := bad payload reached the far side as good

reset_alone.source := link_messages.m
reset_alone.edits := NEIGHBOR_RESET=false
reset_alone.expect := every header slot has one owner

lost_lcrd.source := link_messages.m
lost_lcrd.edits := LOSE_LCRD=true
lost_lcrd.expect := every header slot has one owner

refuse_oversize.source := link_messages.m
refuse_oversize.edits := ACK_OVERSIZE=false
refuse_oversize.expect := liveness property "link returns to rest" violated

forward_oversize.source := link_messages.m
forward_oversize.edits := DROP_OVERSIZE=false
forward_oversize.expect := oversize header forwarded

keep_oversize_credit.source := link_messages.m
keep_oversize_credit.edits := OVERSIZE_LCRD=false
keep_oversize_credit.expect := every header slot has one owner

copy_returns_credit.source := link_messages.m
copy_returns_credit.edits := COPY_KEEPS_CREDIT=false
copy_returns_credit.expect := every header slot has one owner

queue_every_answer.source := link_messages.m
queue_every_answer.edits := FILTER_ANSWERS=false
queue_every_answer.expect := answer queue overflow

hub_restarts_first.source := link_messages.m
hub_restarts_first.edits := OLD_BEAT_TAKEN=false
hub_restarts_first.expect := every header slot has one owner

bypass_ignores_list.source := retry_pipeline.m
bypass_ignores_list.edits := TRANSMIT_SIDE=false BYPASS_CHECKS_LIST=false
bypass_ignores_list.expect := TLP leaves tunnel_out out of order

lrty_overtakes.source := retry_pipeline.m
lrty_overtakes.edits := RECEIVE_SIDE=false LRTY_WITH_PACKETS=false
lrty_overtakes.expect := LRTY falls inside a DPP on hub_out

withdraw_beat.source := retry_pipeline.m
withdraw_beat.edits := RECEIVE_SIDE=false HOLD_PRESENTED_BEAT=false
withdraw_beat.expect := hub_out beat withdrawn before its transfer

early_unit_return.source := retry_pipeline.m
early_unit_return.edits := RECEIVE_SIDE=false FREE_AFTER_LGOOD=false
early_unit_return.expect := unit returned while a send or resend may still read it

free_before_read.source := retry_pipeline.m
free_before_read.edits := RECEIVE_SIDE=false FREE_AFTER_READ=false
free_before_read.expect := unit returned while a send or resend may still read it

resend_frees.source := retry_pipeline.m
resend_frees.edits := RECEIVE_SIDE=false HOLD_FOR_RESEND=false
resend_frees.expect := unit returned while a send or resend may still read it

read_before_write.source := retry_pipeline.m
read_before_write.edits := RECEIVE_SIDE=false READ_AFTER_WRITE=false
read_before_write.expect := payload beat read before it was written

free_last_unit.source := retry_pipeline.m
free_last_unit.edits := RECEIVE_SIDE=false HOLD_LAST_UNIT=false
free_last_unit.expect := unit returned while a send or resend may still read it

verdict_at_header.source := retry_pipeline.m
verdict_at_header.edits := RECEIVE_SIDE=false FLAG_AT_LAST_UNIT=false
verdict_at_header.expect := unit returned while a send or resend may still read it

no_fit.source := retry_pipeline.m
no_fit.edits := RECEIVE_SIDE=false FIT_RULE=false
no_fit.expect := deadlock

# SBY variants fail with sby's return code 2 (an assertion failed).
SBY_VARIANTS := ingress_free_grant ingress_bound15 ingress_lapped

ingress_free_grant.sby := ingress_bound.sby
ingress_free_grant.task := free_grant
ingress_free_grant.expect := Assert failed in ingress_bound: queue_bound

ingress_bound15.sby := ingress_bound.sby
ingress_bound15.task := bound15
ingress_bound15.expect := Assert failed in ingress_bound: queue_bound

ingress_lapped.sby := ingress_bound.sby
ingress_lapped.task := lapped
ingress_lapped.expect := Assert failed in ingress_bound: queue_bound

# RULES
.PHONY: all models variants proofs clean
.SECONDARY:
.SECONDEXPANSION:

all: models variants

models: $(MODELS:%=$(BUILD)/%.pass) $(PROOFS:%=$(BUILD)/%.proved)

variants: $(VARIANTS:%=$(BUILD)/%.fail) $(SBY_VARIANTS:%=$(BUILD)/%.refuted)

# The RTL proofs take seconds, so CI runs them with their variants.
proofs: $(PROOFS:%=$(BUILD)/%.proved) $(SBY_VARIANTS:%=$(BUILD)/%.refuted)

# Each edit NAME=VALUE rewrites the value of one switch constant.
$(BUILD)/%.m: $$($$*.source) Makefile
	@mkdir -p $(BUILD)
	cp $< $@
	for edit in $($*.edits); do \
	  sed -i "s/^\(  $${edit%%=*}: \)[a-z]*;/\1$${edit#*=};/" $@ || exit 1; \
	  grep -q "^  $${edit%%=*}: $${edit#*=};" $@ || { echo "no switch $${edit%%=*}"; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.run
	cd $(BUILD) && /usr/bin/time -f "$* %e s %M KB" ./$*.run > $*.log 2>&1 \
	  || { tail -40 $*.log; exit 1; }
	@grep -h "states, \| s .* KB$$" $(BUILD)/$*.log
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.run
	cd $(BUILD) && ./$*.run > $*.log 2>&1; test $$? -ne 0
	grep -q '$($*.expect)' $(BUILD)/$*.log
	@echo "$*: $($*.expect)"
	@touch $@

$(BUILD)/%.proved: $$($$*.sby) $(SBY_SOURCES) Makefile
	@mkdir -p $(BUILD)
	/usr/bin/time -f "$* %e s %M KB" $(SBY) -f -d $(BUILD)/$* $< $($*.task) \
	  > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	@grep -h "DONE\|reached cover\| s .* KB$$" $(BUILD)/$*.log
	@touch $@

$(BUILD)/%.refuted: $$($$*.sby) $(SBY_SOURCES) Makefile
	@mkdir -p $(BUILD)
	$(SBY) -f -d $(BUILD)/$* $< $($*.task) > $(BUILD)/$*.log 2>&1; test $$? -eq 2
	grep -q '$($*.expect)' $(BUILD)/$*.log
	@echo "$*: $($*.expect)"
	@touch $@

clean:
	rm -rf $(BUILD)
