# Router additions to the back-end stages

# Hooks that the flow's stage scripts source by name, where this folder has one
ROUTER_HOOKS ?= tools/hooks
ROUTER_HOOK_FILES := $(wildcard $(ROUTER_HOOKS)/*.tcl)
