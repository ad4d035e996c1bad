BUILD ?= ../../build/murphi
CFLAGS := -O2 -mcx16
MODELS := deskew_handshake deskew_pipeline

.PHONY: all clean

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads 4 --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# The verifier exits nonzero on a violation, and a run past five minutes counts as failed.
$(BUILD)/%.log: $(BUILD)/%.exe
	timeout 300 $< > $@.partial 2>&1 || { tail -60 $@.partial; exit 1; }
	mv $@.partial $@
	tail -4 $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.*)
