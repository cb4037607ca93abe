# B-stepping respin, its views and its sign-off
