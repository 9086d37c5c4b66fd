# Flat model of the check, after read_slang of the cells, the RTL and the check
hierarchy -top fifo_level_check
proc
flatten

# The RTL's own assertions are left to simulation
delete t:$check a:src=*fpf_* %i
memory

# Cuts: the register port's clock domain, the ray interpolator's queue and the lanes' results
cutpoint w:u_dut.u_regs.snap_ack_h w:u_dut.u_regs.snap_hold w:u_dut.u_regs.grid_valid
cutpoint w:u_dut.u_ray_interp.ray_valid w:u_dut.lane_out_depth w:u_dut.lane_out_class
opt_clean
