# ============================================================================
# check.mk : presence of the synthesis, layout and proof tools
# ============================================================================

.PHONY: tools-check

tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
