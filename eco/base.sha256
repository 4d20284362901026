541978df163b8bcfc503ba92c074df0436d182519b79882cb7baa34c5b2cbbf4  build/mahaleb_ccd/final.def
0c683fbbc845bdb24645a87f09926f0a23117116c05b831e9c7a913f764fde7a  build/mahaleb_ccd/final.gds
