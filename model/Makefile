BUILD = ../build/model
RUMUR = rumur --threads 2 --set-capacity 1073741824
CC = cc -O2 -mcx16
LIMIT = timeout 300

# each variant undoes one fix and must fail with the error named for it
VARIANTS = abort_as_contracted abort_ends_early status_ignores_level commit_to_write_pointer

abort_as_contracted_MODEL = messages
abort_as_contracted_EDIT = -e 's/HANDSHAKE_FIX: true/HANDSHAKE_FIX: false/' -e 's/DRAIN_FIX: true/DRAIN_FIX: false/' -e 's/STATUS_FIX: true/STATUS_FIX: false/'
abort_as_contracted_ERROR = word of a reissued operation reached the die

abort_ends_early_MODEL = messages
abort_ends_early_EDIT = -e 's/DRAIN_FIX: true/DRAIN_FIX: false/'
abort_ends_early_ERROR = word of a reissued operation reached the die

status_ignores_level_MODEL = messages
status_ignores_level_EDIT = -e 's/STATUS_FIX: true/STATUS_FIX: false/'
status_ignores_level_ERROR = data word taken as an operation word

commit_to_write_pointer_MODEL = pipeline
commit_to_write_pointer_EDIT = -e 's/COMMIT_END_FIX: true/COMMIT_END_FIX: false/'
commit_to_write_pointer_ERROR = committed words end with a burst's last word

.PHONY: all messages pipeline counterexamples $(VARIANTS)
.SECONDARY:

all: messages pipeline counterexamples

$(BUILD):
	mkdir -p $(BUILD)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

messages pipeline: %: $(BUILD)/%
	$(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1

counterexamples: $(VARIANTS)

$(VARIANTS): | $(BUILD)
	sed $($@_EDIT) $($@_MODEL).m > $(BUILD)/$@.m
	$(RUMUR) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1
	grep -q "$($@_ERROR)" $(BUILD)/$@.log
	@echo "$@: $($@_ERROR)"
