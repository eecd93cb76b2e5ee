# fails with: outline
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# the die grows by one site in width and one row pair in height, keeping 1.5:1 roughly
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 54}] [expr {[$die yMax] + 540}]]
write_db $::env(CASE_OUT)
