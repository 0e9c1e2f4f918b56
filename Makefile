# Nowata-FAL build. Every level adds its stages from its include in tools/.

PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build
THREADS ?= 4
export PROJECT_ROOT

.PHONY: all synth floorplan place cts route final abstract ci FORCE
all: final abstract

# A stage is redone when the content of its inputs changes. Its stamp holds one hash over the
# inputs' contents, the settings given, and the stamps of the stages before it, and is rewritten
# only when that hash changes.
#   $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

include tools/*.mk

# Sign-off of the sources at both levels, and of the top's constraints on its synthesized
# netlist. The partition's own flow adds its checks to ci from its include.
.PHONY: ci-sources
ci: ci-sources fal_top-early-synth

ci-sources:
	signoff run signoff/fal_site.toml --only lock,design,bench --out $(BUILD)/ci/fal_site
	signoff run signoff/fal_top.toml --only lock,design,bench --out $(BUILD)/ci/fal_top
