# Speed grade 166: release 1.4's function hardened at 6.0 ns, built in a source tree of its own

G166 := grade166
G166_BUILD ?= build/g166
G166_TREE := $(G166_BUILD)/src
G166_PERIOD := 6.0
G166_CONFIG := signoff/hussar_eca_166.toml
G166_DESIGN := $(G166_BUILD)/design.json
G166_MAKE = $(MAKE) --no-print-directory -C $(G166_TREE) TB_PERIOD_NS=$(G166_PERIOD) RELEASE=1.5

.PHONY: g166-source

# The tree is release 1.4's patched copy with the grade's files over it, and 1.3's flow and checks run in it.
g166-source: eco1-source
	@python3 -B scripts/grade_tree.py --base . --patched $(ECO1_SRC) --grade $(G166) --period $(G166_PERIOD) \
	    --tree $(G166_TREE) --design $(G166_DESIGN)

# any target of the tree, such as make g166-place or g166-gds
g166-%: g166-source
	@$(G166_MAKE) $*
