# spare cells: the share of the standard cells, the bin over which their density follows the cells', and a cluster,
# LVT with SLVT in the matrix engine, beside a tie cell of its own
export SPARE_FRACTION  = 0.04
export SPARE_BIN       = 20
export SPARE_TIE       = TIELOx1
export SPARE_CLUSTER   = INVx1 INVx4 BUFx2 BUFx6f NAND2x1 NOR2x1 AND2x2 OR2x2 AO22x1 OA22x2 DFFHQNx1
export SPARE_FAST_UNIT = u_mtx_engine

# um that a spare may move away from its place for each free M2 track over it that its pins need
export SPARE_TRACK_PENALTY = 4

