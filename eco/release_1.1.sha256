3e10ffb052d5e7941ffe48c3c0f716271e557fe7096664438191aa61f43f8132  final.def
081de7025c4916124a7531e43f2b90ac22dd536c6d9f82b0d25b86a4351a2d14  final.v
