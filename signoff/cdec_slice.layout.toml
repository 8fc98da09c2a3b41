# layout settings of cdec_slice
