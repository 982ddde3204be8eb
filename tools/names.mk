# Tool names outside tools/

TOOL_NAMES_DIR ?= $(CHECK_DIR)/tool_names

.PHONY: check-tool-names

# Read every file of the repository, then two made-up cases: a document that names the
# layout tool must fail, and the same line in a file under tools/ must pass.
check-tool-names:
	python3 tools/check_tool_names.py
	@rm -rf $(TOOL_NAMES_DIR) && mkdir -p $(TOOL_NAMES_DIR)/doc $(TOOL_NAMES_DIR)/tools
	@echo 'The blocks are placed and routed with LayPnR.' > $(TOOL_NAMES_DIR)/doc/notes.rst
	@cp $(TOOL_NAMES_DIR)/doc/notes.rst $(TOOL_NAMES_DIR)/tools/notes.rst
	@if python3 tools/check_tool_names.py --root $(TOOL_NAMES_DIR) doc/notes.rst > $(TOOL_NAMES_DIR)/named.log 2>&1; then \
	  cat $(TOOL_NAMES_DIR)/named.log; echo "FAIL: the check passed a document that names a tool"; exit 1; \
	else grep -E '^doc/notes.rst:1:' $(TOOL_NAMES_DIR)/named.log && echo "check-tool-names refused the document, as it must"; fi
	@if python3 tools/check_tool_names.py --root $(TOOL_NAMES_DIR) tools/notes.rst > $(TOOL_NAMES_DIR)/tools.log 2>&1; then \
	  echo "check-tool-names passed the same line under tools/, as it must"; \
	else cat $(TOOL_NAMES_DIR)/tools.log; echo "FAIL: the check refused a file under tools/"; exit 1; fi
