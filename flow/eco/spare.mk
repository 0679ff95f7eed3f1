# spare cells: the share of the standard cells, the bin over which their density follows the cells', and a cluster,
# LVT with SLVT in the matrix engine, beside a tie cell of its own
export SPARE_FRACTION  = 0.04
export SPARE_BIN       = 20
export SPARE_TIE       = TIELOx1
export SPARE_CLUSTER   = INVx1 INVx4 BUFx2 BUFx6f NAND2x1 NOR2x1 AND2x2 OR2x2 AO22x1 OA22x2 DFFHQNx1
export SPARE_FAST_UNIT = u_mtx_engine

# um that a spare may move away from its place for each free M2 track over it that its pins need
export SPARE_TRACK_PENALTY = 4

# the solver's ECO region: one gate per init register in groups with a tie cell each, the decode beside the
# condition registers and the select buffers amid the init registers
export SPARE_REGION_GROUP     = 12
export SPARE_REGION_CLEARANCE = 1
export SPARE_REGION_DECODE    = OR4x2 OR4x2 INVx4 INVx4 BUFx6f BUFx6f
export SPARE_REGION_SELECT    = BUFx6f BUFx6f BUFx6f BUFx6f BUFx6f BUFx6f BUFx6f BUFx6f

# the recovery on the spare layout leaves the spares, the tie cells and the cone of the solver's fix as they are
export SPARE_KEEP_CONE  = ^u_mtx_engine\.u_solve\.init_(re|im)\[
export SPARE_KEEP_CELLS = ^u_mtx_engine\.u_solve\.(forward_b|shift\[[123]\])\W
