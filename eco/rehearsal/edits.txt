# metal revision bit 0 from 0 to 1: the read mux takes it from the tie-high cell
disconnect u_ao/_4277_ A
connect u_ao/_4277_ A u_ao/_1531_
