# Late change

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile design.json constraints doc model rtl scripts sim tb tests tools
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f | sort)
ECO_TREE_KEY := $(call content_key,eco_tree,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,$(ECO_PATCHES))

# Path values in the design description that lie in the copied tree
# A key is followed by a colon, so it never matches.
ECO_PATH_PATTERN := "((constraints|doc|model|rtl|sim|tb|tests)(/[^"]*)?)"([^:]|$$)

.PHONY: eco-tree eco-synth eco-equiv

# Copy the frozen tree and apply the patches in name order
# A patch must apply exactly, without fuzz, or the tree is not marked as built.
eco-tree: $(ECO_DIR)/tree.done

$(ECO_DIR)/tree.done: $(ECO_TREE_KEY)
	rm -f $@
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-tree: applying $$patch"; \
	    if ! patch -d $(ECO_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; then \
	        echo "eco-tree: $$patch does not apply to the frozen tree"; exit 1; \
	    fi; \
	done
	sed -E 's#$(ECO_PATH_PATTERN)#"$(ECO_TREE)/\1"\4#g' $(ECO_TREE)/design.json > $(ECO_DIR)/design.json
	@cmp -s <(grep -oE '"[^"]*":' $(ECO_TREE)/design.json) <(grep -oE '"[^"]*":' $(ECO_DIR)/design.json) \
	    || { echo "eco-tree: the keys of design.json changed in the copy"; exit 1; }
	@missing=0; \
	for path in $$(grep -oE '"$(ECO_TREE)/[^"]*"' $(ECO_DIR)/design.json | tr -d '"'); do \
	    [ -e "$$path" ] || { echo "eco-tree: $$path is named in design.json but missing"; missing=1; }; \
	done; \
	exit $$missing
	@echo "eco-tree: $(words $(ECO_PATCHES)) patches applied in $(ECO_TREE), description in $(ECO_DIR)/design.json"
	touch $@

# Build the patched tree with the base rules
# The tree holds the frozen Makefile and tool settings, so synthesis and equivalence run
# exactly as for the base and are keyed on the content of the patched sources.
ECO_MAKE = $(MAKE) -C $(ECO_TREE) BUILD=$(abspath $(ECO_DIR))

eco-synth: eco-tree
	$(ECO_MAKE) synth

eco-equiv: eco-tree
	$(ECO_MAKE) equiv
