# 1.2 GHz grade: the tops later stages
