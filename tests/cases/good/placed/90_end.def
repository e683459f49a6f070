END DESIGN
