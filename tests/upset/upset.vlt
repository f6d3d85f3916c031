`verilator_config
// The upset bench forces flops inside the block. Every signal is kept public and writable, because
// Verilator otherwise folds some forced flops into the logic that reads them, and the force then
// has no effect (the recovery sequencers' state, for one). This is the configuration-file form of
// --public-flat-rw, for builds whose command line the project does not write.
public_flat_rw -module "*" -var "*"
