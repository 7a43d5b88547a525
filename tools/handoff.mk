# ------------------------------------------------------------------
# handoff.mk
# Router sessions that write and test hand-off views
# ------------------------------------------------------------------

# Included by flow/handoff.mk, after tools/flow.mk gave logged

# One router session of a hand-off script, quiet, with its log
# $(1) environment settings, $(2) script, $(3) log file
define handoff_session
	@mkdir -p $(dir $(3))
	$(call logged,$(3),$(1) laypnr -threads $(HANDOFF_THREADS) -exit -no_splash $(2))
endef
