a49ffad9a1b19232ccff20ac4bc941abd4fcac7f465ae6d82dffcb7d4f9c691d  final.def
cc45702307aafd5b626f3eff2bbd13df8245cb23f81ad9661f6f79f8d8d87c32  final.v
