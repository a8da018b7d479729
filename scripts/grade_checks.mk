# 1.2 GHz grade: the projects own checks
