ray_engine_design := designs/ray_engine.json
ray_engine_rtl_default := $(sort $(wildcard rtl/*.sv))
