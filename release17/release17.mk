# RELEASE 1.7
# Release 1.7's RTL is release 1.3's (ECO 1's copy) with release17/release17.patch, in a copy of its own, so
# that the frozen sources still build release 1.2's floorplan, whose slot every release keeps. Both grades,
# the rectangular derivative and the wide-memory derivative are built from it.
RELEASE17_DIR ?= build/release17
RELEASE17_SOURCE = $(RELEASE17_DIR)/source
RELEASE17_RTL_FILES = $(addprefix $(RELEASE17_SOURCE)/,$(RTL_FILES))

release17_source_inputs = eco/eco1.patch release17/release17.patch eco/point_copy.py design.json \
	$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)) $(sort $(wildcard tests/cases/*/*.hex))

.PHONY: release17-source
release17-source: $(RELEASE17_DIR)/source.sha

# Both grades' layouts can ask for the copy at once, so each writes its own temporary file.
$(RELEASE17_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(release17_$*_inputs) | sha256sum > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The copy's own hash is its content, so that the steps after it follow what the patches made.
$(RELEASE17_DIR)/source.sha: $(RELEASE17_DIR)/source.hash
	rm -rf $(RELEASE17_SOURCE) && mkdir -p $(RELEASE17_SOURCE)
	cp -r rtl tb model design.json $(RELEASE17_SOURCE)/
	mkdir -p $(RELEASE17_SOURCE)/tests && cp -r tests/cases $(RELEASE17_SOURCE)/tests/
	patch -d $(RELEASE17_SOURCE) -p1 --quiet --no-backup-if-mismatch < eco/eco1.patch
	patch -d $(RELEASE17_SOURCE) -p1 --quiet --no-backup-if-mismatch < release17/release17.patch
	python3 eco/point_copy.py $(RELEASE17_SOURCE)
	(cd $(RELEASE17_SOURCE) && find . -type f | LC_ALL=C sort | xargs sha256sum | sha256sum) > $@
