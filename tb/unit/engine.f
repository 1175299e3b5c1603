rtl/engine_context.sv
rtl/engine_scheduler.sv
rtl/engine_pipeline.sv
rtl/engine.sv
tb/unit/engine_tb.sv
