# bench settings of cdec_slice
