12bd1ed6ad0ab7be4c401c9f47d770253b627a5eafcdf8df8c88ac230cecbae5  build/pb_top/final.def
