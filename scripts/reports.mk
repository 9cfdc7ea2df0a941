# timing reports of the final block
