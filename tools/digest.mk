# Input digests of the flow's stages

ifndef INPUT_DIGEST_LOADED
INPUT_DIGEST_LOADED := 1

# Write the sums of a stage's inputs, and the settings given as the argument
# The file is replaced only when the sums differ, so a stage is redone on new content and never on a new date alone.
# Each make writes its own temporary file, since both outlines may check the same stage at once.
.PHONY: input-digest-always
define input_digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out input-digest-always,$^); echo "settings: $(1)"; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "inputs changed: $@"; fi
endef

endif
