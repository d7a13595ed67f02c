# Release 1.0 rebuilt from its own commit, the start of the frozen check

# Tags do not travel with the delivered repository, so the release is named
# by its commit.
RELEASE_COMMIT := 054010f
RELEASE_DIR := build/release_1_0
RELEASE_SOURCE := $(RELEASE_DIR)/src
RELEASE_DEF := $(RELEASE_SOURCE)/build/flow/finish/$(TOP).def
RELEASE_DIGEST := signoff/release_1_0.sha256

.PHONY: release-1.0

release-1.0: $(RELEASE_DIR)/def.pass

# The commit file is rewritten only when the id that git resolves changes,
# so a new checkout of the same history does not rebuild the release.
$(RELEASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@command -v git > /dev/null || { echo "FAIL release 1.0: git is not installed"; exit 1; }
	@git rev-parse --verify --quiet '$(RELEASE_COMMIT)^{commit}' > $@.new \
		|| { rm -f $@.new; echo "FAIL release 1.0: no commit $(RELEASE_COMMIT) in a git repository here"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The release's own checkout and build folder, built as from a clean clone.
# This call's make variables are kept out of it, so that a THREADS or path
# given here cannot change the rebuilt layout. Plain make is called rather
# than $(MAKE), so that make -n does not start the build.
$(RELEASE_DEF): $(RELEASE_DIR)/commit
	rm -rf $(RELEASE_SOURCE) && mkdir -p $(RELEASE_SOURCE)/build
	git archive --format=tar $$(cat $<) | tar -x -C $(RELEASE_SOURCE)
	@start=$$(date +%s); \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_SOURCE) gds > $(RELEASE_DIR)/gds.log 2>&1 \
		|| { tail -20 $(RELEASE_DIR)/gds.log; echo "FAIL release 1.0: make gds of $$(cat $<) failed"; exit 1; }; \
	elapsed=$$(( $$(date +%s) - start )); \
	printf 'make gds of %s: %d min %02d s\n' $$(cat $<) $$((elapsed / 60)) $$((elapsed % 60)) | tee $(RELEASE_DIR)/elapsed.txt
	@test -f $@ || { echo "FAIL release 1.0: make gds wrote no $@"; exit 1; }

# The rebuilt finished DEF must be the released one, byte for byte.
$(RELEASE_DIR)/def.pass: $(RELEASE_DEF) $(RELEASE_DIGEST)
	@rm -f $@
	@released=$$(awk '!/^#/ && NF == 2 { print $$1 }' $(RELEASE_DIGEST)); \
	rebuilt=$$(sha256sum $(RELEASE_DEF) | cut -d' ' -f1); \
	echo "released $$released"; \
	echo "rebuilt  $$rebuilt"; \
	test -n "$$released" || { echo "FAIL release 1.0: no digest in $(RELEASE_DIGEST)"; exit 1; }; \
	test "$$rebuilt" = "$$released" || { echo "FAIL release 1.0: $(RELEASE_DEF) is not the released DEF"; exit 1; }
	@echo "release 1.0 PASS: $(RELEASE_DEF) is the released DEF"
	@touch $@
