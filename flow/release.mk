# Earlier releases rebuilt from their own commits: release 1.0, the start of
# release 1.1's frozen check, release 1.1, whose finished layout is the start
# of release 1.2's metal-only fix, release 1.2, the start of release 2.0's
# frozen check, release 2.0, the start of release 2.1's frozen check,
# release 2.1, the start of release 2.2's frozen check, release 2.2, the
# start of release 3.0's frozen check, and release 3.0, the start of this
# release's frozen check.

# Tags do not travel with the delivered repository, so each release is named
# by its commit. $(call release_rules,VERSION,COMMIT,FOLDER) defines for a
# release whose finished layout its make gds writes into build/FOLDER:
#   release-VERSION                    the target
#   build/release_V/src                its own checkout and build folder
#   build/release_V/def.pass           its finished DEF is the released one
# with V the version with '_' for '.', and the digest in
# signoff/release_V.sha256.
define release_rules
RELEASE_DIR_$(1) := build/release_$(subst .,_,$(1))
RELEASE_SOURCE_$(1) := build/release_$(subst .,_,$(1))/src
RELEASE_BUILD_$(1) := build/release_$(subst .,_,$(1))/src/build/$(3)
RELEASE_DEF_$(1) := build/release_$(subst .,_,$(1))/src/build/$(3)/$(TOP).def
RELEASE_DIGEST_$(1) := signoff/release_$(subst .,_,$(1)).sha256

.PHONY: release-$(1)

release-$(1): build/release_$(subst .,_,$(1))/def.pass

# The commit file is rewritten only when the id that git resolves changes,
# so a new checkout of the same history does not rebuild the release.
build/release_$(subst .,_,$(1))/commit: FORCE
	@mkdir -p $$(@D)
	@command -v git > /dev/null || { echo "FAIL release $(1): git is not installed"; exit 1; }
	@git rev-parse --verify --quiet '$(2)^{commit}' > $$@.new \
		|| { rm -f $$@.new; echo "FAIL release $(1): no commit $(2) in a git repository here"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The release's own checkout and build folder, built as from a clean clone.
# This call's make variables are kept out of it, so that a THREADS or path
# given here cannot change the rebuilt layout. Plain make is called rather
# than $$(MAKE), so that make -n does not start the build. The checkout has
# no history of its own, so a release that rebuilds an earlier one in turn
# (1.2 builds 1.1) is given this repository's.
build/release_$(subst .,_,$(1))/src/build/$(3)/$(TOP).def: build/release_$(subst .,_,$(1))/commit
	rm -rf build/release_$(subst .,_,$(1))/src && mkdir -p build/release_$(subst .,_,$(1))/src/build
	git archive --format=tar $$$$(cat $$<) | tar -x -C build/release_$(subst .,_,$(1))/src
	@start=$$$$(date +%s); \
	GIT_DIR=$$$$(git rev-parse --absolute-git-dir) env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C build/release_$(subst .,_,$(1))/src gds \
		> build/release_$(subst .,_,$(1))/gds.log 2>&1 \
		|| { tail -20 build/release_$(subst .,_,$(1))/gds.log; echo "FAIL release $(1): make gds of $$$$(cat $$<) failed"; exit 1; }; \
	elapsed=$$$$(( $$$$(date +%s) - start )); \
	printf 'make gds of %s: %d min %02d s\n' $$$$(cat $$<) $$$$((elapsed / 60)) $$$$((elapsed % 60)) \
		| tee build/release_$(subst .,_,$(1))/elapsed.txt
	@test -f $$@ || { echo "FAIL release $(1): make gds wrote no $$@"; exit 1; }

# The rebuilt finished DEF must be the released one, byte for byte.
build/release_$(subst .,_,$(1))/def.pass: build/release_$(subst .,_,$(1))/src/build/$(3)/$(TOP).def \
		signoff/release_$(subst .,_,$(1)).sha256
	@rm -f $$@
	@released=$$$$(awk '!/^#/ && NF == 2 { print $$$$1 }' signoff/release_$(subst .,_,$(1)).sha256); \
	rebuilt=$$$$(sha256sum $$< | cut -d' ' -f1); \
	echo "release $(1) released $$$$released"; \
	echo "release $(1) rebuilt  $$$$rebuilt"; \
	test -n "$$$$released" || { echo "FAIL release $(1): no digest in signoff/release_$(subst .,_,$(1)).sha256"; exit 1; }; \
	test "$$$$rebuilt" = "$$$$released" || { echo "FAIL release $(1): $$< is not the released DEF"; exit 1; }
	@echo "release $(1) PASS: $$< is the released DEF"
	@touch $$@
endef

$(eval $(call release_rules,1.0,054010f,flow/finish))
$(eval $(call release_rules,1.1,ae18506,flow/finish))
$(eval $(call release_rules,1.2,6ca4b36,flow/metal_fix))
$(eval $(call release_rules,2.0,37f59b6,flow/finish))
$(eval $(call release_rules,2.1,d069c7b,flow/finish))
$(eval $(call release_rules,2.2,a852568,flow/finish))
$(eval $(call release_rules,3.0,5116cd0,flow/finish))

# release 1.0, the start of layout-moves
RELEASE_DIR := $(RELEASE_DIR_1.0)
RELEASE_DEF := $(RELEASE_DEF_1.0)
