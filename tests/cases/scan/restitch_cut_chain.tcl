# Cut one chain at a flip-flop's SI

set block [ord::get_db_block]
set flop [$block findInst {u_chain.chain_west\[111\]$_DFF_P_}]
[$flop findITerm SI] disconnect
