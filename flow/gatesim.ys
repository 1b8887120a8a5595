# Synthesized netlist as Verilog for the gate-level testbench
read_json build/synth/evb_top.json

# Verilator cannot build Yosys's TRELLIS_IO model, which compares T with z, so the bidirectional
# buffers go back to BB, the cell that the techmap of flow/synth.ys made them from
chtype -map TRELLIS_IO BB
setparam -unset DIR t:BB

write_verilog -noattr build/gatesim/evb_top.v
