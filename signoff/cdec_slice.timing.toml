# timing settings of cdec_slice
