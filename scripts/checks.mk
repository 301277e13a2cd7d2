# Project checks that sign-off does not make
