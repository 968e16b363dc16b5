include $(abspath $(dir $(DESIGN_CONFIG))/../prs_top/config.mk)
include $(FLOW_DIR)/prs_top5/derivative.mk
export WORK_HOME = $(PROJECT)/build/prs_top5
