# EARLIER RELEASES
# Releases 1.0 and 1.1 are rebuilt exactly as released: each release commit is
# checked out from this repository's history into a clone of its own under
# build/, and its own make builds and signs it off there. A clone that stands
# at another commit, or holds changes, stops the target.
RELEASE_DIR         := $(BUILD)/releases
RELEASE_COMMIT.1.0  := eed71c61f706f82927acbbf790f3c0b840b710de
RELEASE_COMMIT.1.1  := 306079e12c54a8b64b9ee33dde528a2d0e365186
RELEASE_TARGET.1.0  := signoff
RELEASE_TARGET.1.1  := eco-signoff
RELEASE_NETLIST.1.1  = $(RELEASE_DIR)/1.1/build/eco/done_packet/synth/mendon.v
RELEASES            := 1.0 1.1

.PHONY: $(addprefix release-,$(RELEASES)) $(addprefix release-checkout-,$(RELEASES)) release-1.1-synth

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

# The synthesized netlist of release 1.1, as the baseline of the power estimate.
release-1.1-synth: release-checkout-1.1
	$(MAKE) -C $(RELEASE_DIR)/1.1 --no-print-directory eco-synth
