# One setting of a flow configuration file, for the scan trace:
#   make -s -f tb/scan/setting.mk SETTINGS_FILE=flow/port_tile.mk NAME=SCAN_SYNC_FIRST_STAGES
include $(SETTINGS_FILE)

.PHONY: setting
setting:
ifeq ($(origin $(NAME)),file)
	@echo '$($(NAME))'
else
	@echo "$(NAME) is not set in $(SETTINGS_FILE)" >&2; exit 1
endif
