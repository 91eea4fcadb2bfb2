# EARLIER RELEASES
# Releases 1.0 to 1.3 are rebuilt exactly as released: each release commit is
# checked out from this repository's history into a clone of its own under
# build/, and its own make builds and signs it off there. A clone that stands
# at another commit, or holds changes, stops the target.
RELEASE_DIR         := $(BUILD)/releases
RELEASE_COMMIT.1.0  := eed71c61f706f82927acbbf790f3c0b840b710de
RELEASE_COMMIT.1.1  := 306079e12c54a8b64b9ee33dde528a2d0e365186
RELEASE_COMMIT.1.2  := b78e5409f7140b3080f82796b7acc90eae70a02f
RELEASE_COMMIT.1.3  := e3341e0f6eaa99100c08d7558237adc4ac5912dd
RELEASE_TARGET.1.0  := signoff
RELEASE_TARGET.1.1  := eco-signoff
RELEASE_TARGET.1.2  := signoff-1.2
RELEASE_TARGET.1.3  := signoff-1.3
RELEASES            := 1.0 1.1 1.2 1.3

.PHONY: releases $(addprefix release-,$(RELEASES)) $(addprefix release-checkout-,$(RELEASES))

releases: release-1.3 release-1.2 release-1.1 release-1.0

$(addprefix release-checkout-,$(RELEASES)): release-checkout-%:
	@dir=$(RELEASE_DIR)/$*; commit=$(RELEASE_COMMIT.$*); \
	if [ ! -d $$dir/.git ]; then \
	    mkdir -p $(RELEASE_DIR); \
	    git clone -q --no-checkout "$(CURDIR)" $$dir; \
	    git -C $$dir checkout -q --detach $$commit; \
	fi; \
	test "$$(git -C $$dir rev-parse HEAD)" = $$commit || { echo "$$dir is not at release $* ($$commit)" >&2; exit 1; }; \
	test -z "$$(git -C $$dir status --porcelain --untracked-files=no)" || { echo "$$dir holds changes" >&2; exit 1; }; \
	echo "release $* at $$commit in $$dir"

# The release's sign-off runs inside its clone, with the release's own
# configuration, record and checks.
$(addprefix release-,$(RELEASES)): release-%: release-checkout-%
	$(MAKE) -C $(RELEASE_DIR)/$* --no-print-directory $(RELEASE_TARGET.$*)
