# timing settings of cdec_top
