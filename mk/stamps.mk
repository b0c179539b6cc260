# Content stamps of source sets

$(STAMP_DIR)/%.stamp: FORCE
	@test -n "$(STAMP_FILES_$*)" || { echo "stamps: no files for $*"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(STAMP_FILES_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamps: $* changed"; fi

.PRECIOUS: $(STAMP_DIR)/%.stamp
