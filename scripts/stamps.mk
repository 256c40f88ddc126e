# Content stamps of the committed inputs
# Stages depend on the stamps of their inputs rather than on the files. A stamp holds its file's
# checksum and is rewritten only when that changes, so a fresh checkout, a branch switch or a build
# folder kept from an earlier session redoes a stage only where the content of an input changed.

BUILD  ?= build
STAMPS := $(BUILD)/stamps
stamped = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: FORCE
FORCE:
