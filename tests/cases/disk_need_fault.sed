s/^\(lite  *build  *lite  *\)[0-9][0-9]*/\11.8G/
