112276c26bc3d945c99fa9383490202aaa760c5c3fcd52d862349ddb93c4d55b  build/mahaleb_ccd/final.def
631641685e25a29e13ea0ad00caa9ac5348437aa3e7d8fe2d3cfebf42c1dd170  build/mahaleb_ccd/final.gds
