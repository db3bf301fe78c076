6fdc23829acd508115379959a72861573fe2a1041757351bba664a3d9d9664f5  build/va_slice/final.def
491b6efa76bf39d3479b6993f80d40f150355cc6a838790617a0a23e86556c5a  build/chipinge_va/final.def
