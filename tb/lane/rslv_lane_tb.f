rtl/rslv_pkg.sv
rtl/rslv_srgb_pkg.sv
model/rslv_model_pkg.sv
rtl/rslv_lane.sv
tb/lane/rslv_lane_tb.sv
