419e860e9e48e91d29e3ac39e67293c835787fb672f3e07c4986bbb028ed54c9  113281810 bytes, GDS of release 2.0 (run r17)
