# The rx fences are filled by the u_rxN/ prefix, and slang names each instance's
# module apart (rx_channel$pawnee_ras.u_rx0), so the keep is set by pattern.
setattr -mod -set keep_hierarchy 1 rx_channel*
