renderer_design := design.json
renderer_rtl_default := $(sort $(wildcard rtl/*.sv))
