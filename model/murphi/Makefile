# Murphi models of the issue loop and of migration, each also run with one fix taken out

BUILD ?= ../../build/models
RUMUR ?= rumur
RUMUR_FLAGS := --quiet --threads 4 --deadlock-detection stuck
CC ?= cc
CFLAGS := -O2 -mcx16

runs := issue issue_r1 issue_hold migration migration_r3 migration_record

# what each run must report: the fixed models no error, the unfixed ones their counterexample
expect_issue := No error found
expect_issue_r1 := two channels granted the same two requests in opposite orders
expect_issue_hold := a stream of short reads never starves the long read
expect_migration := No error found
expect_migration_r3 := deadlock
expect_migration_record := read returned data that no write allows

all: $(runs:%=$(BUILD)/%.verdict)

$(BUILD):
	mkdir -p $@

# variants
$(BUILD)/issue.m: issue.m | $(BUILD)
	cp $< $@

$(BUILD)/issue_r1.m: issue.m | $(BUILD)
	sed 's/^  FIX_ONE_DECISION : true;/  FIX_ONE_DECISION : false;/' $< > $@

$(BUILD)/issue_hold.m: issue.m | $(BUILD)
	sed 's/^  FIX_PRIORITY_HOLD : true;/  FIX_PRIORITY_HOLD : false;/' $< > $@

$(BUILD)/migration.m: migration.m | $(BUILD)
	cp $< $@

$(BUILD)/migration_r3.m: migration.m | $(BUILD)
	sed 's/^  FIX_STORE_AND_FORWARD : true;/  FIX_STORE_AND_FORWARD : false;/' $< > $@

$(BUILD)/migration_record.m: migration.m | $(BUILD)
	sed 's/^  FIX_RECORD_BEFORE_RELEASE : true;/  FIX_RECORD_BEFORE_RELEASE : false;/' $< > $@

rumur:
	command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

# checker
$(BUILD)/%.c: $(BUILD)/%.m | rumur
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker exits non-zero when it finds an error, so the verdict is read from its report.
$(BUILD)/%.verdict: $(BUILD)/%.checker
	rm -f $@
	-timeout 300 $< > $(BUILD)/$*.log 2>&1; echo "exit $$?" >> $(BUILD)/$*.log
	grep -q -F '$(expect_$*)' $(BUILD)/$*.log
	if [ '$(expect_$*)' = 'No error found' ]; then grep -q '^exit 0$$' $(BUILD)/$*.log; \
	else grep -q '^exit 1$$' $(BUILD)/$*.log; fi
	grep -h 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' > $@
	cat $@

clean:
	rm -f $(runs:%=$(BUILD)/%.*)

.PHONY: all clean rumur
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.checker
